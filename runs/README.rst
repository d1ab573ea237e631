Runs
====

Each row is one run of the committed flow, or of a copy of it where the row
says so. Timing is at SS with 5% derates and the specification's uncertainty,
with ideal clocks up to placement. For a routed run it comes from the sign-off
command's extraction where the stage is a whole sign-off, and from the
layout's own extraction otherwise. Overflow is the global router's estimate. Area is the
placer's design area (cells and macros) and its share of the core, or the
sign-off command's cell area for a routed run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - lane-place-1
     - 5772561 (three taps)
     - placement
     - +12.3
     - 0
     - -6.5
     - 0
     - not routed
     - not recorded
   * - lane-place-2
     - before 212bb40 (three taps)
     - placement
     - -12.3
     - -12.3
     - -6.2
     - 0
     - not routed
     - 5,535 um2, 55%
   * - lane-place-3
     - 66329a3 (four taps)
     - placement
     - +32.9
     - 0
     - -9.9
     - 0
     - not routed
     - 5,974 um2, 55%
   * - lane-route-1
     - 533137a
     - GDS, whole sign-off
     - +7.1
     - 0
     - +7.8
     - 0
     - 0 router markers; sign-off DRC passes
     - 2,914 um2 of cells, 56.4%
   * - top-place-1
     - 77d563b, constraints copy with 21 chains
     - placement
     - -96.6
     - -213.2
     - -6.4
     - 0
     - not routed
     - not recorded
   * - top-place-2
     - 66329a3
     - placement
     - -307.4
     - -405.1
     - -6.9
     - 0
     - not routed
     - 92,789 um2, 71%
   * - top-place-3
     - 0b1824f
     - placement
     - -437.1
     - -6,756.5
     - -7.5
     - 0
     - not routed
     - 92,774 um2, 71%
   * - top-place-4
     - d97c116
     - placement
     - +60.9
     - 0
     - -6.6
     - 0
     - not routed
     - 92,948 um2, 71%
   * - top-route-1
     - e4f19ce
     - GDS, whole sign-off
     - -4.0
     - -4.0
     - met at SS and FF
     - 0
     - 0 router markers
     - 93,265 um2, 71%
   * - top-eco-1
     - bd10594, on a copy of top-route-1
     - ECO stage and GDS
     - +10.3 (-4.0 to +4.8 at sign-off)
     - 0
     - +10.8
     - 0
     - 0 router markers
     - 3 cells swapped
   * - top-route-2
     - 66f08b3
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 301 M8 spacing markers
     - not recorded
   * - top-route-3
     - c7a2202 without the readout registers and at 50 ps of clock slew
     - route, stopped by the clock checks
     - -51.2
     - not recorded
     - +8.3
     - 0
     - 0 router markers
     - not recorded
   * - top-route-3b
     - as top-route-3 with the connectors at 10.8 um, scratch copy
     - ECO stage and GDS
     - -23.2, +16.2 after the ECO
     - not recorded
     - +9.9
     - 0
     - 0 router markers
     - not recorded
   * - top-route-4
     - c7a2202
     - GDS, whole sign-off
     - +86.9
     - 0
     - +6.7
     - 0
     - 0 router markers; sign-off DRC passes
     - 5,536 um2 of cells
   * - signoff-2
     - 7a675d7, fresh clone
     - ``make signoff``: both levels SIGNOFF PASS, own checks pass
     - lane +7.1, top +86.9
     - 0
     - lane +7.8, top +6.7
     - 0
     - sign-off DRC passes at both levels
     - lane 2,914 um2, top 5,536 um2 of cells
   * - signoff-3
     - 4d4802f, fresh clone, empty build folder
     - ``make signoff`` from nothing: both levels SIGNOFF PASS, own checks
       pass
     - lane +7.1, top +86.9
     - 0
     - lane +7.8, top +6.7
     - 0
     - sign-off DRC passes at both levels
     - lane 2,914 um2, top 5,536 um2 of cells
   * - kit-eco-2
     - 733d4cd
     - kit update ECO of both levels to GDS, layout's extraction with the
       update's rules
     - lane +23.8, top +12.6
     - 0
     - lane +10.1, top +6.5
     - 0
     - router clean
     - 28,864 lane and 62,848 top cells, no fill
   * - signoff-kit-1
     - 3277a40 (kit-eco-3), configuration as committed in 0d80085
     - lane ECO sign-off with the clock tree left out of the frozen table:
       every check passed but ``record`` (no row yet)
     - lane +13.0
     - 0
     - lane +10.4
     - 0
     - sign-off DRC passes
     - lane 3,529 um2 of cells
   * - kit-eco-4
     - 35f5380
     - kit update ECO with the clock tree locked in repair
     - lane +16.3, top +32.9
     - 0
     - lane +10.9, top +9.1
     - 0
     - router clean
     - 28,936 lane and 62,569 top cells, no fill
   * - signoff-kit-2
     - 9fb2a7b (kit-eco-4)
     - lane ECO sign-off: SIGNOFF PASS, recorded
     - lane +15.4
     - 0
     - lane +11.4
     - 0
     - sign-off DRC passes
     - lane 3,527 um2 of cells
   * - signoff-kit-3
     - 75b063d (kit-eco-4)
     - top ECO sign-off: SIGNOFF PASS, recorded
     - top +49.2
     - 0
     - top +10.2
     - 0
     - sign-off DRC passes
     - top 6,739 um2 of cells
   * - signoff-4
     - 0bd6b05, fresh clone, empty build folder (75b063d from the top round)
     - ``make signoff`` from nothing, the kit update's ECO included: SIGNOFF
       PASS at all four configurations, own checks pass
     - lane +7.1, top +86.9; ECO lane +15.4, top +49.2
     - 0
     - lane +7.8, top +6.7; ECO lane +11.4, top +10.2
     - 0
     - sign-off DRC passes at every level
     - lane 2,914 and 3,527 um2, top 5,536 and 6,739 um2 of cells
   * - release-bars-1
     - 97e0a7a (lane) and 90d9208 (the others), checkout
     - ``signoff run --release`` at all four configurations: SIGNOFF PASS
       each, outline goals met
     - lane +7.1, top +86.9; ECO lane +15.4, top +49.2
     - 0
     - lane +7.8, top +6.7; ECO lane +11.4, top +10.2
     - 0
     - sign-off DRC passes at every level
     - lane 2,914 and 3,527 um2, top 5,536 and 6,739 um2 of cells
   * - handoff-1
     - 2282df6 (scripts of 9b9ee25)
     - hand-off folders from the reports of release-bars-1, each timed alone
       in a plain OpenROAD session: all 28 figures within 11.1 ps of the
       sign-off's
     - frozen +75.8, ECO +40.5 (sign-off +86.9, +49.2)
     - 0
     - frozen +6.9, ECO +9.0 (sign-off +6.7, +10.2)
     - not applicable
     - not applicable
     - not applicable
   * - handoff-2
     - 2bbdf52 (views of the top extracted for timing)
     - own checks, hand-off folders and their timing on the reports of
       release-bars-1: every own check passes, check-handoff passes
     - frozen +75.8, ECO +40.5 (sign-off +86.9, +49.2)
     - 0
     - frozen +6.9, ECO +9.0 (sign-off +6.7, +10.2)
     - not applicable
     - not applicable
     - not applicable
   * - release-1
     - 9659132, fresh clone, empty build folder
     - ``make signoff`` from nothing with the release bars: SIGNOFF PASS at
       all four configurations, every own check passes, hand-off complete
       and timed alone
     - lane +7.1, top +86.9; ECO lane +15.4, top +49.2
     - 0
     - lane +7.8, top +6.7; ECO lane +11.4, top +10.2
     - 0
     - sign-off DRC passes at every level
     - lane 2,914 and 3,527 um2, top 5,536 and 6,739 um2 of cells
   * - eco1-4
     - 29f1bda, on the kit update's top
     - reset bridges' ECO: 30 cells added, none moved, 46 nets routed again
     - +32.9 (own extraction, as before the edit)
     - 0
     - +9.1 (as before the edit)
     - 0
     - 0 router markers
     - 30 cells added
   * - signoff-eco1-1
     - 1847b2d
     - ECO sign-off with ``--record``: SIGNOFF FAIL on mutants (24 of 30),
       every other check passes
     - top +46.7
     - 0
     - top +9.9
     - 0
     - sign-off DRC passes
     - top 6,744 um2 of cells
   * - overlap-2
     - ff6091f
     - overlapping-reset check: 3,344 trials on each RTL, the patched RTL
       passes all, the frozen RTL fails 6
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - release-bars-2
     - 17083b2, checkout
     - ``signoff run --release`` of ``lpm_top_eco1`` with the bench patch:
       SIGNOFF PASS, 26 of 30 mutants caught
     - top +46.7
     - 0
     - top +9.9
     - 0
     - sign-off DRC passes
     - top 6,744 um2 of cells
   * - release-2
     - 12931a4, fresh clone, empty build folder
     - ``make signoff`` from nothing with the release bars: SIGNOFF PASS at
       all five configurations, every own check passes, the three hand-off
       folders complete and timed alone
     - lane +7.1, top +86.9; kit ECO lane +15.4, top +49.2; reset ECO top
       +46.7
     - 0
     - lane +7.8, top +6.7; kit ECO lane +11.4, top +10.2; reset ECO top
       +9.9
     - 0
     - sign-off DRC passes at every level
     - lane 2,914 and 3,527 um2, top 5,536, 6,739 and 6,744 um2 of cells
   * - r2-1
     - before ccd47f3
     - release 1.2's top from synthesis to the hold stage, which stopped on
       two slew violations after hold repair
     - -104.7 (own extraction, update's rules)
     - not recorded
     - +9.9 after hold repair
     - 0
     - 0 router markers
     - not written
   * - r2-2
     - ccd47f3
     - release 1.2's top to GDS; branch skew check fails (31.2 ps worst pair
       in the channels)
     - -68.6 (own extraction, update's rules)
     - not recorded
     - +3.6
     - 0
     - 0 router markers
     - 42,362 placed cells
   * - r2-3 to r2-9
     - 2dbcc75 to c6f64f1 and trials in a second build folder
     - release 1.2's top, one change a run (``r2.rst``)
     - -203.9 to +28.0 (own extraction)
     - not recorded
     - +6.3 to +10.9
     - 0
     - 0 router markers, but r2-9 stopped with 5,150
     - 34,077 to 34,283 placed cells
   * - r2-10
     - c6f64f1
     - release 1.2's top to GDS
     - +30.3 (own extraction)
     - 0
     - +11.5
     - 0
     - 0 router markers
     - 34,538 placed cells
   * - signoff-r2-2
     - c6f64f1, layout r2-10
     - sign-off with the release bars: SIGNOFF FAIL on clocks (slew 63.3 ps
       at TT), electrical (an unbuffered scan output) and record; 28 checks
       pass
     - +43.0
     - 0
     - +11.0
     - 0
     - sign-off DRC passes
     - 34,538 placed cells
   * - r2-14, r2-16
     - bd7609c, 9526d88
     - release 1.2's top to GDS with chains restitched by head; r2-16 mends
       the double driver on ``tap_ready`` that r2-14's sign-off found
     - +7.0 (own extraction)
     - 0
     - +11.1
     - 0
     - 0 router markers
     - 34,382 placed cells
   * - signoff-r2-4
     - 9526d88, layout r2-16
     - sign-off with ``--record``: SIGNOFF PASS, 30 checks pass; the
       release bars not run
     - +21.8
     - 0
     - +8.3
     - 0
     - sign-off DRC passes
     - 34,382 placed cells, 5,053 um2
   * - release-bars-r2
     - 372d8eb, checkout, layout r2-16 (later commits of the run's time
       change documents only)
     - ``signoff run --release`` of ``lpm_top_r2``: SIGNOFF PASS, 31 checks
       pass
     - +21.8
     - 0
     - +8.3
     - 0
     - sign-off DRC passes
     - 34,382 placed cells, 5,053 um2
   * - r2-17, r2-18, r2-20
     - before 39a2071; r2-20 39a2071 levelled at FF and SS
     - release 1.2's top to GDS with repeaters on the upper trunk levels;
       r2-17 and r2-18 left most levels without them (clock tree slew 71.5
       and 103.9 ps at SS), r2-20 widened the branch skew at FF
     - +33.3, +23.8, +13.4 (own extraction)
     - 0
     - +16.0, +11.1, +14.1
     - 0
     - 0 router markers
     - r2-20 35,254 placed cells
   * - r2-19
     - 39a2071
     - release 1.2's top to GDS with repeaters on the upper trunk levels and
       every tree cell within 50 ps of slew: clock tree slew at most 51.0 ps
       at SS
     - +13.0 (own extraction)
     - 0
     - +14.2
     - 0
     - 0 router markers
     - 35,489 placed cells
   * - signoff-r2-5
     - 39a2071, layout r2-19
     - sign-off with ``--record``: SIGNOFF PASS, 30 checks pass
     - +28.3
     - 0
     - +13.2
     - 0
     - sign-off DRC passes
     - 35,489 placed cells, 5,154 um2
   * - release-3
     - ee5f4d3, fresh clone, layout r2-19
     - ``make signoff`` with the release bars: SIGNOFF PASS at all six
       configurations, 28 own checks and four hand-off folders pass, 173
       minutes (a first release run of 061119e was stopped after its lanes'
       round)
     - +28.3 (``lpm_top_r2``)
     - 0
     - +13.2
     - 0
     - sign-off DRC passes
     - 35,489 placed cells, 5,154 um2
   * - r2-21 to r2-23
     - trials on 667a6b1 in second build folders
     - release 1.2's top through the hold stage with the tap delay and hold
       cells in the SRAM threshold voltage (r2-21), setup repair held to
       failing paths (r2-22), and hold repair held to the endpoints under its
       aim (r2-23); r2-21's first hold stage took banned cells and was not
       kept
     - +26.7 to +47.4 (own extraction)
     - 0
     - +13.3 to +14.5
     - 0
     - 0 router markers
     - 33,320 to 35,369 placed cells
   * - r2-24
     - 61a3152
     - release 1.2's top to GDS with setup repair held to failing paths and
       hold repair to the endpoints under its aim
     - +26.7 (own extraction)
     - 0
     - +13.6
     - 0
     - 0 router markers
     - 32,987 placed cells
   * - signoff-r2-6
     - 61a3152, layout r2-24
     - sign-off with ``--record``, stopped once its timing showed hold at FF
       at +7.8 ps, under ``lpm_top_eco1``'s +9.9 ps
     - +40.5
     - 0
     - +7.8
     - 0
     - not finished
     - 32,987 placed cells
   * - r2-25 to r2-27
     - trials on 61a3152
     - release 1.2's top to GDS with smaller repeaters, larger leaves or
       smaller trunk cells, each timed for power alone (``--only power``):
       the top's own 9.92, 9.93 and 10.14 mW
     - +25.5 to +42.6 (own extraction)
     - 0
     - +13.5 to +14.1
     - 0
     - 0 router markers
     - 32,925 to 33,193 placed cells
   * - r2-28
     - 89d8039
     - release 1.2's top to GDS with hold repair aimed at 17 ps; the port
       register skew check failed (+30.0 ps at SS against 30)
     - +26.7 (own extraction)
     - 0
     - +16.9
     - 0
     - 0 router markers
     - 33,271 placed cells
   * - r2-29
     - 93aa8a8
     - release 1.2's top to GDS with the west strip levelled at FF and SS;
       port registers within 22.3 ps of the mean at SS
     - +26.7 (own extraction)
     - 0
     - +16.3
     - 0
     - 0 router markers
     - 33,243 placed cells
   * - signoff-r2-7
     - 93aa8a8, layout r2-29
     - sign-off with ``--record``: SIGNOFF PASS, 30 checks pass
     - +40.5
     - 0
     - +10.7
     - 0
     - sign-off DRC passes
     - 33,243 placed cells, 4,958 um2
   * - release-4
     - ca6d58b, fresh clone, layout r2-29
     - ``make signoff`` with the release bars: SIGNOFF PASS at all six
       configurations, 28 own checks and four hand-off folders pass, 174
       minutes (a first release run of ef0422c was stopped five minutes in)
     - +40.5 (``lpm_top_r2``)
     - 0
     - +10.7
     - 0
     - sign-off DRC passes
     - 33,243 placed cells, 4,958 um2
   * - r2-30
     - 0837dc2
     - release 1.3's top to GDS, the RTL with the result egress's reset patch
     - -0.2 (own extraction)
     - -0.2
     - +15.8
     - 0
     - 0 router markers
     - not counted
   * - timing-r2-30
     - 0837dc2, layout r2-30
     - sign-off's timing group alone: setup missed on the core reset's path
       into lane 6
     - -3.4
     - -3.4
     - +10.0
     - 0
     - not run
     - not counted
   * - r2-31
     - 9d5f03e
     - release 1.3's top to GDS, the hold stage's setup repair keeping 10 ps
       in hand
     - +10.4 (own extraction)
     - 0
     - +16.7
     - 0
     - 0 router markers
     - 32,854 placed cells
   * - signoff-r2-8
     - 9d5f03e, layout r2-31
     - sign-off with ``--record``: SIGNOFF FAIL on structure, two undriven
       buffers left by the scan stitch after the tree
     - +8.5
     - 0
     - +10.0
     - 0
     - sign-off DRC passes
     - 32,854 placed cells, 4,911 um2
   * - r2-32
     - e498550
     - release 1.3's top to GDS, the old chain ends removed back to the port
     - +23.9 (own extraction)
     - 0
     - +16.3
     - 0
     - 0 router markers
     - 32,629 placed cells
   * - signoff-r2-9
     - e498550, layout r2-32
     - sign-off with ``--record``: SIGNOFF PASS, 30 checks pass
     - +42.9
     - 0
     - +10.0
     - 0
     - sign-off DRC passes
     - 32,629 placed cells, 4,912 um2
   * - release-5
     - 646f07a, fresh clone, layout r2-32
     - ``make signoff`` with the release bars: SIGNOFF PASS at all six
       configurations, 29 own checks and four hand-off folders pass, 109
       minutes
     - +42.9 (``lpm_top_r2``)
     - 0
     - +10.0
     - 0
     - sign-off DRC passes
     - 32,629 placed cells, 4,912 um2
   * - r2-33
     - 646f07a's flow on release 1.2's RTL (working tree)
     - release 1.3's flow to the hold stage, to see whether it gives r2-29
       back; it does not
     - +52.2 (own extraction)
     - 0
     - +15.5
     - 0
     - 0 router markers
     - 92,971 um2 design area, 71%
   * - r2-34
     - 10a602d
     - release 1.2's flow and RTL to the hold stage (r2-29's figures), then
       the result egress's functional ECO (1 cell, 4 nets) and GDS
     - +26.7 (own extraction)
     - 0
     - +16.3
     - 0
     - 0 router markers
     - 33,244 placed cells
   * - signoff-r2-10
     - 10a602d, layout r2-34
     - sign-off with ``--record``: SIGNOFF PASS, 30 checks pass
     - +40.5
     - 0
     - +10.7
     - 0
     - sign-off DRC passes
     - 33,244 placed cells, 4,958 um2
   * - release-6
     - 5e543ad, fresh clone, layout r2-34
     - ``make signoff`` with the release bars: SIGNOFF PASS at all six
       configurations, 29 own checks and four hand-off folders pass, 122
       minutes
     - +40.5 (``lpm_top_r2``)
     - 0
     - +10.7
     - 0
     - sign-off DRC passes
     - 33,244 placed cells, 4,958 um2
   * - r2-35
     - 404cbcf
     - r2-34, then the flush handshake's functional ECO (68 cells added, 7
       widened, 195 without a load taken out, 237 nets) and GDS
     - +26.6 (own extraction)
     - 0
     - +16.6
     - 0
     - 0 router markers
     - 33,117 placed cells
   * - signoff-r2-11
     - 404cbcf, layout r2-35
     - sign-off with ``--record``: SIGNOFF PASS, 30 checks pass
     - +40.5
     - 0
     - +11.2
     - 0
     - sign-off DRC passes
     - 33,117 placed cells, 4,954 um2
   * - release-7
     - 6a84523, fresh clone, layout r2-35
     - ``make signoff`` with the release bars: SIGNOFF PASS at all six
       configurations, 30 own checks and four hand-off folders pass, 141
       minutes
     - +40.5 (``lpm_top_r2``)
     - 0
     - +11.2
     - 0
     - sign-off DRC passes
     - 33,117 placed cells, 4,954 um2
The records below give the cause and the fix behind each change.
``signoff.csv`` holds the figures of the last whole sign-off run of each
level, written by the sign-off command's ``--record``.

.. toctree::

   sizing
   lane-placement
   top-placement
   signoff-lane
   signoff-top
   top-eco
   top-grid
   own-checks
   kit-update
   kit-eco
   mutants
   hold-buffers
   r2
   sram-check
   proofs
   handoff
   eco1
   release
