ECO on the routed top
=====================

The ECO stage takes the routed top and closes the last timing misses with as
few changes as it can. It extracts the routed wires, repairs setup by sizing
and threshold swaps with 10 ps in hand, and repairs hold only where an end is
under the 10 ps hold margin. Every cell that the repair leaves as it was is
locked while the new and resized cells are legalized, only the nets whose pins
changed or moved lose their wires, and the router wires them again. Fill, the
layout checks and a second extraction follow. The stage stops on a setup or
hold miss at either scene, on any marker of the router and on a broken slew,
load or fanout limit. ``make eco-top`` runs it with the clock checks, the flat
timing and the floorplan check, and the finish stage reads its database.

Run top-eco-1
-------------

The stage of commit bd10594 ran through ``make eco-top``, with the build
folder pointed at a copy of the routed database of top-route-1 (commit
e4f19ce), on 8 threads. The finish stage and the GDS merge then ran on its
result. The sign-off command checked slack and electrical limits (``--only
slack,electrical``) on the final layout of the stage as commit 9dde5b1 had it,
with a 5 ps margin that gave the same cells and wires.

Slack by the flow's extraction, and the worst setup slack at sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Scene
     - Check
     - Before
     - After
   * - slow
     - setup
     - -11.7
     - +10.3
   * - slow
     - hold
     - +29.5
     - +29.5
   * - fast
     - setup
     - +280.6
     - +280.6
   * - fast
     - hold
     - +10.8
     - +10.8
   * - sign-off, SS
     - setup
     - -4.0
     - +4.8

The worst end before was ``u_readout.word[28]`` from ``u_lane0/prof_data[28]``.
After the ECO it is ``u_readout.word[12]`` from ``u_lane6/prof_data[12]``,
which the repair did not touch. Sign-off reads that path 5.5 ps worse than the
flow does, while it read the word[28] path 7.7 ps better, so the margin covers
both. All 39 slack items and 13 electrical items pass at sign-off, with hold
at +9.9 ps at FF. Flat timing with the lane netlists gives +12.0 ps of setup
at SS (-10.2 before), and hold and the lanes' clock offsets stay within
0.1 ps of what they were. The clock checks pass at SS, TT and FF with the same
figures to 0.1 ps, the farthest port register 24.9 ps from the mean at SS
against the 30 ps limit.

Three threshold swaps made the repair. The two on the word[28] path closed it,
and the third lifted the word[27] path from +3.8 ps into the margin:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - ``rebuffer11892``
     - BUFx2_ASAP7_75t_R
     - BUFx2_ASAP7_75t_L
   * - ``rebuffer5551``
     - BUFx2_ASAP7_75t_L
     - BUFx2_ASAP7_75t_SL
   * - ``load_slew28001``
     - BUFx2_ASAP7_75t_R
     - BUFx2_ASAP7_75t_L

No cell was added, removed or moved, and no end was under the hold margin, so
hold was not repaired. A trial that ran the hold repair all the same inserted
1,568 hold buffers with no end missing, which is why the stage runs it only
on need.

Six nets lost their wires and were routed again, with no violation from the
first iteration and none in the final check. Against the routed DEF, 3 of
48,365 cells outside the fill and 5 of 41,328 nets differ, and the total wire
length went from 353,831 to 353,832 um. Every row is filled again.

The stage took 12 to 16 s of wall time and 2.0 GB at most, of which the
repair took 1.3 s and the detailed route 1.2 s. The make target with its
clock, flat and floorplan checks, the finish and the GDS merge took 65 s.

Checks on bad inputs
--------------------

With clk_core tightened to 850 ps in a copy of the constraints, the stage
swapped 115 cells, reached -1.7 ps and stopped with ``timing still misses
after the ECO: slow setup -1.7 ps``. With one routed cell of the result moved
by two sites, the router's checker found 7 violations (spacing, minimum
area and a short), and the stage's reading of its report stopped on them. A stand-in for the router's
stop on a pin without access, naming one pin and one net, had both nets lose
their wires, and the second route finished with no violation. A real stop of
that kind has not been seen, so the wording of its message is not confirmed.
