Reset bridge ECO
================

Release 1.1 changes the two reset bridges so that a reset that overlaps the
other domain's keeps both domains in reset until both flushes have ended, as
the interface's section on overlapping resets states. The change reaches the
block as a functional ECO on the kit update's routed top, the database that
goes to the chip. The frozen RTL, its scripts and both databases of release
1.0 stay as they are, and ``make`` still rebuilds them.

The change
----------

``eco/reset_overlap.patch`` gives each bridge a reset synchronizer of the
other domain's pin, clocked by its own domain, and one register after it. A
bridge takes its release only with that pin seen high in two successive
cycles and both of its FIFO flushes ended. Once taken, the release holds, so a
reset of the other domain that begins later is still a reset of that domain
alone. ``make eco1-rtl`` applies the patch to a copy of the RTL in
``build/eco1/rtl``, and ``make eco1-synth`` synthesizes it with the frozen
top's script, constraints and settings, as the reference for equivalence
(22,580 cells against 22,560 for the frozen RTL).

The ECO stage
-------------

``make eco1`` (``flow/lpm_top/eco1.tcl``) reads the kit update's final top,
removes the fill, opens an incremental global route, and adds to each bridge
the synchronizer's two registers with asynchronous clear, its two scanned
stages, the scanned register after them and the gates of the new release
term, all of allowed cells of the kit update. The clear of each new
synchronizer is the other bridge's existing pin-or-test net and its clock is
the leaf that already clocks the bridge's release register. The new cells are
placed in free sites beside the release register with every other cell locked,
the nets whose pins changed lose their wires and are routed again, and the
scan chain file is rewritten with the three new scanned registers ahead of
each release register, followed by an inverter so that every later register
keeps its polarity. The stage stops if any net with two or more pins is left
without wires. ``make eco1-gds`` fills, checks and streams the result with the
kit update's lanes.

.. list-table:: Cells added (run eco1-4, commit 29f1bda)
   :header-rows: 1

   * - Cell
     - Each bridge
     - Total
   * - DFFASRHQNx1_ASAP7_75t_R (synchronizer, cleared by the far pin)
     - 2
     - 4
   * - SDFHx1_ASAP7_75t_R (plain stages and the register after them)
     - 3
     - 6
   * - INVx1_ASAP7_75t_R
     - 6
     - 12
   * - NAND2x1_ASAP7_75t_R
     - 2
     - 4
   * - OR2x2_ASAP7_75t_R
     - 1
     - 2
   * - AND2x2_ASAP7_75t_R
     - 1
     - 2

The sign-off command's frozen check against the kit update's final top gives
cells_added 30, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 49. The layout's own listing names 46 nets whose pins changed,
among them the two clock leaves, ``test_mode``, the two scan enable nets, the
tie nets and the nets into the two release registers; the router mended
spacing on three more while it routed them. The ECO ran no setup or hold
repair, since no path failed: its own extraction gave the same worst slacks
before and after the edit, setup +32.9 ps at SS and hold +9.1 ps at FF, and
the new registers' paths have at least +22.1 ps of hold at SS.

Run eco1-1 wrote the chain file without its scan-out names and named the new
register after the two stages as a plain register, where synthesis of the
patched RTL reads ``test_mode`` into it as a synchronous set
(``$_SDFF_PP1_``); run eco1-2 mended both. Runs eco1-2 and eco1-3 named the
new registers with plain bus brackets where the database keeps them escaped,
and eco1-2 also opened the incremental global route after the edit, so that
it tracked none of the new nets. The sign-off command's parasitics check found
25 nets with no or partial parasitics on both, every one a net of the edit,
because the extracted wires could not be matched to the new pins. Run eco1-4
opens the incremental route before the edit, escapes the names and checks that
every net has wires, and the parasitics check passes on it.

Sign-off
--------

Run signoff-eco1-1 (commit 1847b2d, ``signoff run signoff/lpm_top_eco1.toml
--record``) passed every check but one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 285 s
   PASS  slack        39 of 39 items passed, 448 s
   FAIL  mutants      1 of 2 items passed, 2488 s
           fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL lpm_top_eco1 (not signed off): 29 passed; failed: mutants

Setup was +46.7 ps at SS and hold +9.9 ps at FF (the kit update's top gave
+49.2 and +10.2), static drop 1.86%, block power 276.6 mW at TT, coverage
99.3% of lines and 99.2% of branches. Two of the six survivors were new, both
in the management bridge's new logic: its release term stuck at 1, and
``test_mode`` inverted at the output of its new synchronizer. The bench of the
frozen top has no pair of overlapping resets at their minimum lengths, so
neither can show.

The bench of the ECO configuration
----------------------------------

The sign-off command runs a copy of the top's bench at ``lpm_top_eco1``,
which ``make eco1-rtl`` patches with ``eco/reset_overlap_bench.patch``; the
frozen bench is unchanged. The patch continues the run ``reset_both`` with
nine overlapping pairs: five at the minimum lengths, in both orders of the
rises, and four with the later pin held 20 to 40 ns past the other. Each pair
checks that neither ``tap_ready`` nor ``cfg_ready`` rises before the later pin
rises, that ``cfg_ready`` rises within 30.1 ns of it, that the earlier
domain's port opens no sooner than the seventh edge of its clock after the
later pin rises (the other pin seen high five or six edges after it rises and
held for two cycles), and that the run's last configuration and snapshot
give the same result again. The run grows by about a second, and all twelve
runs pass on the patched RTL.

Pairs at the minimum lengths alone separate neither new survivor from the
patched design, since the handshake then decides when the ports open. The
held pairs catch both by the seventh-edge bound, and the frozen RTL fails
them in the same way: its management side, which sees the core pin only
through the core's flush request, opens ``cfg_ready`` on the sixth
management edge after the core pin rises.

.. list-table:: ``reset_both`` on the survivors' designs (copies of the patched RTL)
   :header-rows: 1

   * - Design
     - Frozen bench
     - Patched bench
   * - management release term stuck at 1
     - pass
     - fail, ``cfg_ready`` 12.0 to 14.2 ns after the core pin rose, before
       the seventh management edge
   * - ``test_mode`` inverted at the management bridge's new synchronizer
     - pass
     - fail, ``cfg_ready`` 14.2 and 14.5 ns after the core pin rose
   * - core release without the result FIFO's flush-done term
     - pass
     - pass

The overlapping-reset check
---------------------------

``make check-reset-overlap`` runs a bench written from the interface's
section on resets, ``tb/lpm_overlap_tb.sv``, on the patched RTL, where every
trial must pass, and on the frozen RTL, where a trial must fail on a port
rule. A crash, a time-out or a missing log fails the check. Its trials:

* A sweep after a first clean reset: both pins at their minimum lengths, the
  management pin's fall stepped over every core-cycle offset from -51 to +44
  around the core pin's fall (96 trials), so that both management edges pass
  both core edges by more than 40 core cycles on each side, with random
  clock phases, a configuration packet and a result packet in flight at the
  reset, and random traffic before it.
* The same 96 offsets at power-on, each a run of its own from a random state
  of every register and memory, with one pin low from power-on.
* 200 more power-on runs at each overlapping offset (-10 to +3), seeds
  100000 + 1000 (d + 10) + k, judged by the same rules with a short
  configuration after the reset.
* Held-longer pairs: one pin at its minimum length inside the other, which is
  held 16 to 48 core cycles or 8 to 48 management cycles and rises last, at
  four offsets each, 32 after a clean reset and 320 at power-on.

Each trial is classed by the interface's table of reset pairs and judged at
the ports: each port closed until its own domain's reset ends, neither port
open before the later pin rises in an overlapping pair, the management port
open within 30.1 ns of the later rise, the core's release no more than 10
core cycles ahead of the management side's, no word of a cut packet and no
abort trailer after the management port closes, the first result packet
whole with ``acc_number`` 0 and status 0x00, and a COMMIT and a snapshot beat
taken in the first cycle that each port is open.

.. list-table:: Run overlap-2 (commit ff6091f)
   :header-rows: 1

   * - Set
     - Patched RTL
     - Frozen RTL
   * - sweep, 96 trials
     - all pass
     - all pass
   * - power-on, 96 trials
     - all pass
     - all pass
   * - power-on at the overlapping offsets, 2,800 trials
     - all pass
     - 6 fail
   * - held-longer pairs, 32 after a clean reset and 320 at power-on
     - all pass
     - all pass
   * - verdict
     - pass, as required
     - fails, as required

Run overlap-1 (commit fd55288) was the same without the held-longer pairs,
with the same results.

The frozen RTL fails at offsets 1 to 3, with the core pin low from power-on
for 3.764 ns and the management pin falling 0.941 to 2.823 ns later and
rising last:

.. code-block:: text

   failed: offset 1, seed 111033: tap_ready rose at 19.936 ns, 13.402 ns before cfg_ready,
     so the core left its reset more than 10 core cycles before the management side
   failed: offset 3, seed 113167: tap_ready rose at 21.120 ns, 15.452 ns before cfg_ready,
     so the core left its reset more than 10 core cycles before the management side

Its core left its reset before the management side's flush had ended, the
fault that the formal model had shown. After a clean reset the frozen RTL
keeps the rule at the minimum lengths, because the management side's request
always crosses before the core's own handshake can end, and it fails at
power-on only where the random state makes a handshake look finished without
a round trip. Its management side passes the held-longer pairs too, because
the core's flush request, held for as long as the core is in reset, keeps it
waiting. The frozen RTL's failure therefore rests on 6 of 2,800 power-on
trials. The seeds are fixed, so the result repeats, but a change to the
bench's random draws or clock phases moves which seeds fail, and about 6
failures are expected from any such draw. The check took 341 s in run
overlap-2 with four runs side by side.

Run release-bars-2 (commit 17083b2, the bench patch applied, ``signoff run
signoff/lpm_top_eco1.toml --release``) gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 2641 s
   PASS  drc          3 of 3 items passed, 3022 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The mutants are caught at 26 of 30 over all modules and 19 of 20 in control
logic. The survivors are the four of the frozen top's draw, the result FIFO's
flush-done term among them, now at ``lpm_top.sv`` line 137 of the patched
copy. Every other figure is as in signoff-eco1-1.

.. list-table:: The kit update's top against the reset bridges' ECO (sign-off figures)
   :header-rows: 1

   * - Figure
     - lpm_top_kit (release-1)
     - lpm_top_eco1 (release-bars-2)
   * - setup at SS
     - +49.2 ps
     - +46.7 ps
   * - hold at FF
     - +10.2 ps
     - +9.9 ps
   * - static drop, VDD and VSS
     - 1.86% and 1.69%
     - 1.86% and 1.69%
   * - block power at TT
     - 276.5 mW
     - 276.6 mW
   * - placed cells at the top
     - 54,155
     - 54,185
   * - port register skew, clock slew
     - 18.9 ps, 30.3 ps
     - 18.9 ps, 30.3 ps

The worst setup path of the ECO's top starts at the core bridge's release
register, whose output now also drives the new release gate, and ends at a
tap register of the decoder (``u_cfg_dec.g_lane[4].g_tap[3].tap_value[30]``)
through the core's internal reset. The kit update's top had its worst path
into the same register from the decoder's ``bad_acq`` register. No setup
repair was run, since the path meets the period with 46.7 ps to spare.
