Kit update ECO
==============

The ECO takes the frozen lane and top databases, replaces every instance of a
banned cell with allowed cells of the same Vt, and routes both levels again
under the update's capacitance. ``make kit-eco`` runs it after the frozen
build, which it leaves as it is. The design plan's section on the kit update
ECO gives the replacements.

Runs kit-eco-1 and kit-eco-2
----------------------------

Run kit-eco-1 (commit 840ee59, by hand on the frozen databases, 8 threads) and
its make target in kit-eco-2 (commit 733d4cd) gave the same layouts. The lane
took about a minute and the whole ECO, with views, clock checks, flat timing
and both GDS, 12 minutes. The sign-off command could not read their netlists,
because the XOR cell of each rebuilt full adder had the name of its own output
net (``structure`` and ``crossings`` stopped on it). The cell is named apart
from commit 9a7a5dc on.

.. list-table:: Banned instances replaced
   :header-rows: 1

   * - Level
     - Full adders
     - Majority cells
     - Inverters below x1
     - Buffers below x1
     - Cells before, after (no fill)
   * - lane
     - 2,609
     - 113
     - 2,374
     - 794
     - 22,975, 28,864
   * - top
     - 360
     - 64
     - 1,169
     - 12,615
     - 50,734, 62,848

Timing on the layout's own extraction, the frozen layouts with the kit's rules
and the ECO's with the update's (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - lane, frozen
     - +13.4
     - +19.2
     - +155.5
     - +6.6
   * - lane, ECO
     - +23.8
     - +22.3
     - +162.2
     - +10.1
   * - top, frozen
     - +75.9
     - +27.6
     - +327.7
     - +6.9
   * - top, kit-eco-2
     - +12.6
     - +27.6
     - +298.3
     - +6.5

The lane gained setup because the rebuilt adders are faster than ``FAx1``,
whose sum output passes through its inverted carry. Every lane port,
pin, SRAM and strap stayed where it was, and the lane's abstract came out
equal to the one the top's floorplan holds.

At the top, setup repair on the global routes found 34 ends short (worst
-154.4 ps in the amplifier fit, against -54.8 ps when the frozen top was first
routed). Unrestricted, its last step resized 7,236 cells and added 6,794
buffers across paths that met, and hold repair then added 4,220 plain
buffers, because the buffers that replaced the banned delay cells are faster.

Top repair trials
-----------------

Three copies of the top's script were run by hand with the lane's ECO views,
each on 4 threads, to see where the cells came from:

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Setup SS
     - Hold FF
     - Cells (no fill)
     - Buffers added by setup repair
     - Hold buffers
   * - sizing, swaps, buffering
     - +25.0
     - +5.8
     - 62,789
     - 6,737
     - 4,224
   * - the same, without its last step
     - +25.6
     - +6.1
     - 62,748
     - 6,737
     - 4,184
   * - sizing and swaps, no buffering
     - -5.0
     - +5.3
     - 56,724
     - 463
     - 4,295

Without buffering, setup misses, so the 6,700 buffers come from the
buffering move itself. Their cause was not traced further. The hold buffers stay near 4,200 in every trial, since
they replace the delay that the banned delay cells gave. The script keeps
sizing, swaps and buffering (the first row), which met setup with the cell
count of the open repair and without its downsizing.

Runs kit-eco-3 and kit-eco-4
----------------------------

A sign-off run of the ECO lane on kit-eco-2 was stopped once its ``frozen``
check had found the clock tree changed:

.. code-block:: text

   fail clock_tree: 8 changes: clkbuf_leaf_11_clk_core (was BUFx2_ASAP7_75t_R
   on clkbuf_4_0__f_clk_core.Y at 18.252 19.71 R0, is BUFx2_ASAP7_75t_R on
   clkbuf_4_0__f_clk_core.Y at 18.36 19.71 R0), ...

The open setup repair had moved 75 cells off the most sagging rails, so
kit-eco-3 (commit 3277a40) held it to sizing, swaps and buffering. The same
eight clock buffers still moved, and with the frozen table then keeping only
ports, pins, pin order and outline, the whole lane run on kit-eco-3
(signoff-kit-1) passed every check but ``record``, which had no row yet
(setup +13.0 ps, hold +10.4 ps). A copy of the lane's script that printed the
buffer's place after each step then showed it moved in hold repair, which
shifts placed neighbours to make room for its buffers. From commit 35f5380 on,
every cell on a clock net is locked while the ECO repairs, a trial left all
175 of the lane's clock buffers in place, and the frozen tables keep the clock
tree again (commit 9fb2a7b). kit-eco-4 is the ECO of that commit:

.. list-table:: kit-eco-4, on the layout's extraction with the update's rules (ps)
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Cells before, after (no fill)
   * - lane
     - +16.3
     - +21.5
     - +160.3
     - +10.9
     - 22,975, 28,936
   * - top
     - +32.9
     - +27.7
     - +300.8
     - +9.1
     - 50,734, 62,569

Flat timing of the top with the lanes' netlists and wires gave +16.3 ps of
setup at SS (inside lane 3's correlator) and +9.1 ps of hold at FF, with the
lanes' registers 7.5 ps early at SS and 1.8 ps late at FF on average.

Sign-off of the ECO
-------------------

``signoff run signoff/lpm_lane_kit.toml --record`` (signoff-kit-2) and then
``signoff run signoff/lpm_top_kit.toml --record`` (signoff-kit-3) ran on
kit-eco-4 with the update's extraction rules at SS, TT and FF, and both gave
SIGNOFF PASS. The frozen tables found the ports, pins, pin order, outline and
clock tree of both levels as frozen. Equivalence with the synthesized
netlists passed, so the rebuilt cells keep the function.

.. code-block:: text

   SIGNOFF PASS lpm_lane_kit: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lpm_top_kit: 30 passed; not applicable: antenna, rebuilt, faults, record
   drop/VDD  1.8643 % (at most 2.4), 13.1 mV at u_lane4 (93.81, 203.526)
   drop/VSS  1.694 % (at most 2.4), 11.9 mV at u_lane7 (261.426, 282.822)

.. list-table:: Frozen (signoff-3) against ECO (signoff-kit-2, signoff-kit-3)
   :header-rows: 1

   * - Figure
     - Lane frozen
     - Lane ECO
     - Top frozen
     - Top ECO
   * - setup at SS (ps)
     - +7.1
     - +15.4
     - +86.9
     - +49.2
   * - hold at FF (ps)
     - +7.8
     - +11.4
     - +6.7
     - +10.2
   * - placed cells
     - 21,398
     - 27,359
     - 42,320
     - 54,155
   * - cell area (um2)
     - 2,914
     - 3,527
     - 5,536
     - 6,739
   * - power at TT (mW)
     - 32.6
     - 33.5
     - 269.3
     - 276.5
   * - static IR drop
     - 0.42%
     - 0.42%
     - 1.81% VDD, 1.65% VSS
     - 1.86% VDD, 1.69% VSS

The ECO's frozen figures at the lane were 8,705 cells added, 2,744 removed,
4,038 resized and 1,253 moved, with 21,192 nets rerouted, and at the top
12,297 added, 462 removed, 17,242 resized and 13,916 moved, with 46,871 nets
rerouted. The top's setup margin fell from +86.9 to +49.2 ps. Its worst end
on the first global routes of the ECO, ``u_amp_fit.triple[22]`` at -154.4 ps,
stood 100 ps below the frozen top's first global route, and repair closed it.
The cause within that path was not analysed. The mutant draws left two
survivors in the lane (the ``test_mode`` term of the profile SRAM's enable and
the reset term of the scale table's clock gate) and four at the top (the
readout's idle match, a carry-save bit in lane 2's nonlinear term, the tilt's
finish and the result FIFO's flush-done), each of which the record of mutant
survivors answers.

Run signoff-4
-------------

``make signoff`` ran alone in a fresh clone of commit 0bd6b05 with an empty
build folder, on 15 cores. The clone was brought forward to commit 75b063d
while the lanes were being judged, before the top round began. That commit
changed only documents and ``runs/signoff.csv``, which gained the top ECO's
recorded figures that its ``record`` check reads, and no input of any build
step. The run built both frozen levels and the ECO in 9 minutes, judged the
two lanes side by side and then the two tops, and ran every own check of both
databases. It took 79 minutes in all:

.. code-block:: text

   SIGNOFF PASS lpm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lpm_lane_kit: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lpm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_top_kit: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff: every level and every own check passed, the kit update's ECO too

The ``lock`` check had no specification lock to compare with outside the
project's own checkout, so it read not applicable there. It passes in the
checkout and in every landing's checks. The ECO's layouts were identical to
the byte with those of kit-eco-4 (their DEF files compared), and the slack,
drop, power, cell, area, coverage, mutant, clock slew and port skew figures of
the four reports equalled those of signoff-3, signoff-kit-2 and
signoff-kit-3.
