Sign-off of the top
===================

The whole sign-off command ran on the routed top (``signoff run
signoff/lpm_top.toml -j 6``) with the layout built by ``make gds-top`` at
commit e4f19ce, on the routed lane of lane-route-1. The run started before the
top's ``[[crossing]]`` entries were written. Every check that had finished
when this record was written is below. ``drc``, ``mutants``, ``levels``,
``goals`` and ``record`` were still running, so the run has no verdict here.

::

  FAIL  crossings    1 of 2 items passed, 89 s
          fail unlisted/func: 1120 crossings with no [[crossing]] entry: ...
  FAIL  slack        38 of 39 items passed, 437 s
          fail setup/func/SS: -0.004018 ns (at least 0), u_lane0/prof_data[28] to u_readout.word[28]$_DFF_P_/D;
            1 of 16135 endpoints miss, by 0.004018 ns in all
  FAIL  ir           0 of 2 items passed, 926 s
          fail drop/VDD: 3.3974 % (at most 2.4), 23.8 mV at u_lane6 (93.81, 283.206)
          fail drop/VSS: 2.4987 % (at most 2.4), 17.5 mV at u_lane0 (93.81, 43.782)
  PASS  clocks       16 of 16 items passed, 781 s
  PASS  lvs          7 of 7 items passed, 593 s
  PASS  routing      5 of 5 items passed, 1178 s
  PASS  gatesim      24 of 24 items passed, 1235 s

Every other check that finished passed: lock, size, structure, design, equiv,
bench, coverage, placement, parasitics, electrical, rtl, corners, power,
grid, constrained, exceptions, sdc and macros.

The crossings were then listed in the configuration (Gray pointers and flush
levels as synchronizers, the FIFO words as qualified, the two reset pins as
resets), and ``--only crossings`` on the same layout passes 7 of 7.

The setup miss is one bit of lane 0's readout data, which crosses the die
from the south-west lane to the readout in the east column in one cycle. The
flow's own extraction put it at -11.7 ps. The static drop is over the top's
2.4% share on both rails, worst at the lanes' supply pins in the west column,
furthest from the east, with the plan's bump feed points and each lane at its
own 32.6 mW. Both stand in the pending list. The next work is a scripted ECO
stage on the routed top for the setup miss, and a denser M7 connection from
the mesh to the lanes' M6 pins for the drop.

Second whole run
----------------

The whole sign-off command ran again (``signoff run signoff/lpm_top.toml -j 7
--record``) on top-route-4, the layout of commit c7a2202 with the new grid,
the readout's lane registers and the ECO stage (which found nothing to
repair). Every check passed except ``levels``:

::

  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 1.8147 % (at most 2.4), 12.7 mV at u_lane4
          drop/VSS 1.6489 % (at most 2.4), 11.5 mV at u_lane7
  PASS  drc          3 of 3 items passed, 2423 s
          note: 375659 markers lie in 16 rules that stock blocks break too, and are not judged
  FAIL  levels       0 of 1 items passed, 0 s
          fail lpm_lane: build/signoff/lpm_lane/report.json says PASS, but changed since: rtl/top/lpm_readout.sv
  SIGNOFF FAIL lpm_top (not signed off): 28 passed; failed: levels

The lane is tested through the top's bench, so its run counts the top's RTL,
and the readout change made it stale. Both levels then ran again in order
through ``make signoff``, whose record is below.

.. list-table:: Figures of the second run
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS
     - +86.9 ps, decoder staging register
   * - hold, func, FF
     - +6.7 ps, a scan hop into a decoder staging register
   * - static drop
     - 1.81% VDD, 1.65% VSS
   * - power at the workload
     - 269.3 mW, of which 260.9 mW in the eight lanes
   * - port register skew, clk_core
     - 20.1 ps at SS (limit 47.1)
   * - clock slew at registers, TT
     - 29.7 ps (limit 60)
   * - coverage
     - 99.3% of lines, 99.2% of branches
   * - mutants
     - 26 of 30, 19 of 20 in control logic
   * - placed cells
     - 42,320, of which 12,615 are hold buffers

Whole sign-off from a fresh clone
---------------------------------

A fresh clone of the repository was made at commit fc093c2 and built with
``make all gds-top`` from an empty build folder. Its lane and top layouts
came out byte for byte those of the working build (lane GDS, final DEFs and
netlists). The clone was then brought to commit 7a675d7, whose changes
since were documents, the sign-off record and the Makefile's ``signoff``
target, so make found every stage's inputs unchanged, and ``make signoff``
ran the sign-off command at both levels and the project's own checks (run
signoff-2):

::

  SIGNOFF PASS lpm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS lpm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  scan shift lane: PASS
  scan shift top: PASS
  RESET PASS together
  RESET PASS core_first
  RESET PASS mgmt_first
  check-flat: PASS in all 4 sessions
  check-targets: 11 passed, 0 failed
  signoff: every level and every own check passed

``lock`` is not applicable in a clone outside the project's own checkout,
where the locked originals cannot be read; the landing checks run it. The
flat timing of that run, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Lane offsets
   * - func SS
     - +67.5
     - +19.2
     - -10.6 to -6.0
   * - func FF
     - +324.2
     - +6.9
     - -2.1 to +5.4
   * - shift SS
     - +204.1
     - +19.2
     - -10.6 to -6.0
   * - shift FF
     - +570.9
     - +6.9
     - -2.1 to +5.4

Commit 8225b1e then moved the clock tree builder's own options into the tools'
hook file. A rebuild of every stage at that commit gave the same lane GDS,
DEFs, netlists and views byte for byte, and a top GDS that differs only in
its date records, so the sign-off above holds for it.

Run signoff-3 then repeated it without any earlier build: a fresh clone of
commit 4d4802f, an empty build folder, and ``make signoff`` alone. It rebuilt
both levels from synthesis to GDS and their views, ran the sign-off command
at each level and the own checks, and gave the same verdicts and figures as
signoff-2 (``SIGNOFF PASS lpm_lane``, ``SIGNOFF PASS lpm_top``, ``signoff:
every level and every own check passed``) in 52 minutes on this machine. Its
lane GDS and its final top DEF and netlist are byte for byte those of
top-route-4.
