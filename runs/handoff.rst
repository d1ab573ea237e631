Hand-off folders
================

The hand-off folders carry the block to chip integration, one for the frozen
database and one for the database after the kit update's ECO. The
integration notes list their contents.

Run handoff-1
-------------

Before this run each folder held a copy of ``constraints/lpm_top`` as its SDC.
Those constraints source the sign-off command's helper from its install path
to place the port budgets against the mean clock arrival, so chip integration
could not read them. The folders also lacked the lane's views and wires, the
final databases and every sign-off result.

The SDC is now written back by the timer. An OpenROAD session reads the final
DEF with the folder's SPEF and all three corners, sets ``clock_tree_built``,
reads the committed constraints of one mode and writes them with
``write_sdc``. Every one of the 946 input and 114 output delays of each file
then carries a ``-reference_pin``, and nothing is sourced. The frozen
functional SDC counts the management ports from
``u_cfg_fifo.storage[12][29]$_DFFE_PP_/CLK`` and the rest from
``u_dist.ing_field[234]$_DFF_P_/CLK``.

``make handoff`` (commit aba79d3) first stopped, as it should, on the frozen
top's sign-off report::

    collect: FAIL, build/signoff/lpm_top/report.json is missing

The in-tree sign-off run of ``lpm_top`` had been cut short. The next attempt
stopped on a missing log of ``check-sram``, an own check that had joined
``make signoff`` in the meantime. The folders were then built with
``HANDOFF_SIGNOFF`` pointing at the reports of the release-bar runs of all four
configurations, each SIGNOFF PASS, whose recorded checksums of the DEF, GDS
and views match the files that the folders carry. The own checks' logs came from ``make own-check-logs`` with ``CHECKS``
and ``KIT_CHECKS`` pointed at a folder of this run, where all twelve checks
passed in 2 minutes 27 seconds. The last build of the folders was
from commit ca6c30f, with three paths of other work not yet committed, which
``commit.txt`` lists.

``make check-handoff`` then timed each folder in a plain OpenROAD session,
one for each mode and corner, and compared the worst setup and hold with the
sign-off's figures of the same mode and corner. The tolerance is 2% of the
941 ps core period, 18.8 ps.

.. list-table:: Worst slack, sign-off against the folder alone (ps)
   :header-rows: 1

   * - Figure
     - Frozen sign-off
     - Frozen folder
     - ECO sign-off
     - ECO folder
   * - setup, func, SS
     - +86.9
     - +75.8
     - +49.2
     - +40.5
   * - setup, shift, SS
     - +201.4
     - +204.1
     - +374.2
     - +365.0
   * - hold, func, SS
     - +27.5
     - +27.6
     - +27.5
     - +27.7
   * - hold, func, FF
     - +6.7
     - +6.9
     - +10.2
     - +9.0
   * - hold, shift, SS
     - +27.5
     - +27.6
     - +27.5
     - +27.7
   * - hold, shift, FF
     - +6.7
     - +10.5
     - +10.2
     - +10.6

All 28 figures, TT and setup at FF included, were within the tolerance, the
largest difference 11.1 ps (frozen setup in function at SS)::

    frozen   setup func SS         0.086907    0.075798    -11.1  PASS
    kit_eco  setup shift SS        0.374201    0.364978     -9.2  PASS
    check-handoff: PASS

The twelve sessions took 73 seconds on four cores.

Setup at SS comes out lower from the folders, by 11.1 ps (frozen) and 8.7 ps
(ECO) in function and 9.2 ps in the ECO's shift mode. The cause is the SPEF.
With the sign-off command's own extraction of the ECO top in place of the
folder's SPEF, every figure came out equal to the sign-off's, except the two
setup paths from ``tap_valid`` at TT and FF (0.7 and 2.4 ps lower) and hold in
shift at FF (0.2 ps higher, not traced). The two setup paths differ because
the sign-off picks the reference pin for each corner apart, while the
delivered SDC holds one pin for all three. The folder's SPEF is the router's
extraction, which carries 8.6% (frozen) and 8.9% (ECO) more wire capacitance
than the sign-off command's extraction of the same layout with the same rules.

A SPEF extracted by the wrong rules moves the timing by less than that
difference, so the check also holds each folder's SPEF to the sign-off's
extraction of the same database. The ratio is the same for both databases
within 0.7%, where a SPEF of the ECO layout extracted by the kit's own rules
gives 7.8% less:

.. list-table:: Wire capacitance, the folder's SPEF over the sign-off's (pF)
   :header-rows: 1

   * - Level
     - Frozen
     - ECO
     - Drift
   * - top
     - 54.996 / 50.624 = 1.0864
     - 68.848 / 63.222 = 1.0890
     - +0.24%
   * - lane
     - 23.613 / 21.937 = 1.0764
     - 28.944 / 26.705 = 1.0839
     - +0.69%

Checks seen to fail
-------------------

The first four bad inputs were copies of the ECO folder with one file
replaced, checked by ``make check-handoff`` beside the good frozen folder. All
but the fourth had their ``SHA256SUMS`` written again. The last three were
given to the collection step of ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``sdc/func.sdc`` with every ``-reference_pin`` removed
     - hold in function -384.8 ps at SS against +27.5 ps, and setup at TT and
       FF 52.9 and 115.1 ps over the sign-off's, because the inputs then
       count from the ideal clock edge: FAIL
   * - the frozen database's ``lpm_top.spef``
     - every session stops on 33,633 driven nets without wires: FAIL
   * - ``lpm_top.spef`` of the ECO layout extracted by the kit's rules
       instead of the update's
     - timing within 4.1 ps of the sign-off's, closer than the right SPEF,
       but its capacitance ratio is 7.8% off the frozen folder's: FAIL
   * - the same folder with its first ``SHA256SUMS``
     - one file differs from ``SHA256SUMS``: FAIL
   * - the constraints as committed, given to the SDC check of ``make handoff``
     - it sources a file, its 8 port delays have no reference pin, and 7
       kinds of constraint that it leaves to ``common.sdc`` are missing: FAIL
   * - a sign-off report whose recorded checksum of the ECO top's DEF was
       changed
     - ``make handoff`` stops: the report was run on another
       ``build/lpm_top/kit_final/lpm_top.def``
   * - an own check's log cut before its exit status
     - ``make handoff`` stops: the log does not end in the check's exit status

Run handoff-2
-------------

The views log of the top said that the timer sees the extracted wires only
after a SPEF is written and read back, and the top's view script wrote its
Liberty right after the extraction. The Liberty of the top in both folders
had therefore been timed without the top's wires. The script now extracts
for timing (commit 2bbdf52), and ``make views-top kit-views-top`` wrote the
views again. The frozen SS view shows the change at the tap ready output:

.. list-table::
   :header-rows: 1

   * - ``tap_ready`` in ``lpm_top_SS.lib``
     - Before
     - After
   * - pin capacitance
     - 0.92 fF
     - 6.76 fF
   * - clock to output, rise, first table entry
     - 384.3 ps
     - 631.0 ps

``make own-check-logs``, ``make handoff`` and ``make check-handoff`` then ran
on the reports of release-bars-1 (``HANDOFF_SIGNOFF=build/rel``) with the
views of 2bbdf52. Every own check passed, both folders were complete, and
the timing of each folder alone repeated handoff-1's figures (frozen worst
setup +75.8 ps against +86.9 ps, worst hold +6.9 ps against +6.7 ps; ECO
+40.5 ps against +49.2 ps and +9.0 ps against +10.2 ps), with ``check-handoff:
PASS``. ``make signoff`` now calls the three targets after the sign-off
rounds.

Left open
---------

The hand-off check times the top with the lanes' Liberty views, as sign-off
does. Flat timing with the lanes' netlists and SPEF from the folder was not
run here (the own check ``check-flat`` times the same netlists and wires from
the build folder). The top's Liberty views and LEF in the folders were not
compared with any other timing of the block.
