Releases
========

Release 1.0
-----------

Release 1.0 holds both databases, frozen and after the kit update's ECO, at
the limits of the specification with the outline goals that joined them at
RTL freeze: ``die_area_um2`` at most 10,977 um2 for ``lpm_lane`` and at most
132,535 um2 for ``lpm_top``. At the release commit the pending list held one
project row, the flush-done mutant survivor whose proof fails (Mutant
survivors). A second project row, on the margin of the interface's rule for
overlapping resets, joined it after the release run from a formal model of
the reset bridges (Proofs of the mutant survivors). Two runs
decide the release: the release bars in the checkout, and ``make signoff`` in
a fresh clone of the release commit, which runs them again with every own
check and builds the hand-off.

Run release-bars-1
~~~~~~~~~~~~~~~~~~

The sign-off command's release bars (``signoff run signoff/NAME.toml
--release``) ran on the four configurations in the checkout, on the layouts
that ``make``, ``make gds-top`` and ``make kit-eco`` had left in the build
folder. The tops ran in a clean work tree of commit 90d9208. The lanes ran in
the main checkout, ``lpm_lane`` at commit 97e0a7a, whose pending list still
held the two project rows on the cell ceilings that 90d9208 removed, and
``lpm_lane_kit`` at 90d9208 while the bench's scan window flag (commit
129131b, off unless a run asks for it) was being written, so it may have read
a bench that differs in that flag alone. Each level ran with ``-j 4`` to
``-j 6``, two levels side by side.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Not applicable
     - Time
   * - ``lpm_lane``
     - ``SIGNOFF PASS lpm_lane: 29 passed``
     - frozen, antenna, rebuilt, levels, faults
     - 24 min
   * - ``lpm_lane_kit``
     - ``SIGNOFF PASS lpm_lane_kit: 30 passed``
     - antenna, rebuilt, levels, faults
     - 33 min
   * - ``lpm_top``
     - ``SIGNOFF PASS lpm_top: 29 passed``
     - lock, frozen, antenna, rebuilt, faults
     - 53 min
   * - ``lpm_top_kit``
     - ``SIGNOFF PASS lpm_top_kit: 30 passed``
     - lock, antenna, rebuilt, faults
     - 50 min

The work tree of the tops stood outside the project's parent folder, where
the locked limits are not found, so their ``lock`` reads not applicable there.
``signoff lock`` in the checkout passes. The kit has no antenna rules, so
``antenna`` is not applicable at every level. The release bars found nothing
to fix.

.. list-table:: Main figures of release-bars-1
   :header-rows: 1

   * - Figure
     - ``lpm_lane``
     - ``lpm_lane_kit``
     - ``lpm_top``
     - ``lpm_top_kit``
   * - ``die_area_um2`` (goal)
     - 10,976.5 (10,977)
     - 10,976.5 (10,977)
     - 132,534.2 (132,535)
     - 132,534.2 (132,535)
   * - setup slack at SS (ps)
     - +7.1
     - +15.4
     - +86.9
     - +49.2
   * - hold slack at FF (ps)
     - +7.8
     - +11.4
     - +6.7
     - +10.2
   * - static IR drop
     - 0.42%
     - 0.42%
     - 1.81% VDD, 1.65% VSS
     - 1.86% VDD, 1.69% VSS
   * - power at TT (mW)
     - 32.6
     - 33.5
     - 269.3
     - 276.5
   * - placed cells
     - 21,398
     - 27,359
     - 42,320
     - 54,155
   * - mutants, all and in control logic
     - 100%, 90%
     - 100%, 90%
     - 86.7%, 95%
     - 86.7%, 95%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.3%, 99.2%
     - 99.3%, 99.2%

Every figure equals that of the earlier whole runs (signoff-3, signoff-4,
signoff-kit-2 and signoff-kit-3) to the digits shown.

Run release-1
~~~~~~~~~~~~~

Run release-1 is ``make signoff`` alone in a fresh clone of the release
commit 9659132 beside the project's checkout, with ``build/`` a link to an
empty folder. It took 77 minutes 53 seconds: 8 minutes to build both levels
to GDS, the lane's views and the kit update's ECO, 21 minutes for the lanes'
round, 42 minutes for the tops' round, 2 minutes for the own checks and 5
for the hand-off and its timing. Every step ran at ``SIGNOFF_CORES = 7``, the
frozen and the ECO level side by side.

.. code-block:: text

   == lpm_lane
   SIGNOFF PASS lpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == lpm_lane_kit
   SIGNOFF PASS lpm_lane_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lpm_top
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == lpm_top_kit
   SIGNOFF PASS lpm_top_kit: 31 passed; not applicable: antenna, rebuilt, faults
   check-handoff: PASS
   signoff: every level and every own check passed, the kit update's ECO too, and the hand-off is complete

The clone stood beside the project's checkout, so the tops' ``lock`` ran and
passed this time. All twelve own checks passed (``check-lane-floorplan``,
``check-scan-lane``, ``check-scan-top``, ``check-reset``, ``check-sram``,
``check-flat``, ``check-targets`` and the five ``check-kit-*``), and the
hand-off folders were built with ``commit 965913212c78``, ``tree clean``.
Every figure of the four reports equals that of release-bars-1 (only the
simulator's run time differs), and the own checks printed the same result
lines as their run on the checkout's layouts in handoff-2. The hand-off's
timing of each folder alone gave the figures of handoff-2:

.. list-table::
   :header-rows: 1

   * - Folder
     - Worst setup, folder against sign-off
     - Worst hold, folder against sign-off
   * - frozen
     - +75.8 ps against +86.9 ps
     - +6.9 ps against +6.7 ps
   * - ECO
     - +40.5 ps against +49.2 ps
     - +9.0 ps against +10.2 ps

Not run here: the landing checks, which ran in a fresh clone of commit
cdb13f8 while release-1 ran (15 steps passed in 28.5 minutes, slowed by the
release run beside it), and ``make proofs``, which stays outside both.

Release 1.1
-----------

Release 1.1 adds the reset bridges' functional ECO on the kit update's top
and its sign-off configuration ``lpm_top_eco1`` (``runs/eco1.rst``), with the
same limits and goals. The four configurations of release 1.0 are unchanged:
their configurations, designs, benches, flows and constraints are those of
release 1.0. At the release commit the pending list held the two project
rows of release 1.0. Its overlap row was closed by the ECO in a later commit,
and the release bound joined it after the proofs of ``make proof-overlap``.

The release bars of ``lpm_top_eco1`` passed in the checkout in run
release-bars-2 (commit 17083b2). The release bars of the other four
configurations are those of release-bars-1.

Run release-2
~~~~~~~~~~~~~

Run release-2 is ``make signoff`` alone in a fresh clone of the release
commit 12931a4 beside the project's checkout, with ``build/`` a link to an
empty folder. It took 146 minutes 9 seconds: 10 minutes to build both levels
to GDS with both ECOs, 31 minutes for the lanes' round, 52 minutes for the
tops' round, 45 minutes for the round of ``lpm_top_eco1`` with the own checks
beside it (12 minutes, 7 of them the overlapping-reset check), and 10 for the
hand-off and its timing. The release bars of ``lpm_top_eco1`` and the
landing checks of a fresh clone ran on the same machine during its first two
rounds, which slowed them.

.. code-block:: text

   == lpm_lane
   SIGNOFF PASS lpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == lpm_lane_kit
   SIGNOFF PASS lpm_lane_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lpm_top
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == lpm_top_kit
   SIGNOFF PASS lpm_top_kit: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_eco1
   SIGNOFF PASS lpm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   check-reset-overlap: PASS
   check-handoff: PASS
   signoff: every level and every own check passed, both ECOs too, and the hand-off is complete

All nineteen own checks passed: the seven of the frozen database, the five
``check-kit-*``, the six ``check-eco1-*`` and ``check-reset-overlap``. The
three hand-off folders were built with ``commit 12931a43a638``, ``tree
clean``. Every figure of the five reports equals that of release-1 and
release-bars-2, the simulator's run time aside. The hand-off's timing of
each folder alone:

.. list-table::
   :header-rows: 1

   * - Folder
     - Worst setup, folder against sign-off
     - Worst hold, folder against sign-off
   * - frozen
     - +75.8 ps against +86.9 ps
     - +6.9 ps against +6.7 ps
   * - kit_eco
     - +40.5 ps against +49.2 ps
     - +9.0 ps against +10.2 ps
   * - eco1
     - +40.5 ps against +46.7 ps
     - +9.0 ps against +9.9 ps

The plain timer's worst setup of ``eco1`` ends at the decoder's tap register
``u_cfg_dec.g_lane[4].g_tap[3].tap_value[30]``, as that of ``kit_eco`` does,
with the same slack (its report gives no start point). The sign-off's worst
of ``eco1`` ends there too and starts at the core bridge's release register.

Not run here: the landing checks, which ran in a fresh clone of commit
e092d68 while release-2 ran (16 steps passed in 25 minutes), and ``make
proofs`` and ``make proof-overlap``, which stay outside both.

Release 1.2
-----------

Release 1.2 adds ``lpm_top_r2``, the top implemented again from synthesis on
the updated kit (Top re-implementation in the design plan, ``runs/r2.rst``),
as a sixth configuration beside the five of release 1.1, whose databases
``make`` still builds as they were. Its layout is that of run r2-19 in run
release-3 and of run r2-29 in run release-4, whose sign-off runs
signoff-r2-5 and signoff-r2-7 wrote the record rows that the release bars
compare. The release bars of the other five configurations are those of
release-bars-1 and release-bars-2, and they ran again at all six in the
release run.

A first release run, of commit 061119e with run r2-16's layout, was stopped by
hand after its lanes' round (both lanes SIGNOFF PASS), once the clock slew
check, reading every pin of the trees, had found 155 ps at SS on r2-16's
upper trunk nets and run r2-19 had mended it.

Run release-3
~~~~~~~~~~~~~

Run release-3 is ``make signoff`` alone in a fresh clone of the release
commit ee5f4d3 beside the project's checkout, with ``build/`` a link to an
empty folder. It took 173 minutes: 18 minutes to build both levels to GDS
with both ECOs and release 1.2's top, 25 minutes for the lanes' round, 53
minutes for the tops' round, 61 minutes for the round of ``lpm_top_eco1``
and ``lpm_top_r2`` with the own checks beside it, and 17 for the hand-off
and its timing. A trial of the landing checks in a fresh clone of the same
commit ran on the machine during the first 30 minutes (18 steps passed in
30 minutes), which slowed both.

.. code-block:: text

   == lpm_lane
   SIGNOFF PASS lpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == lpm_lane_kit
   SIGNOFF PASS lpm_lane_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lpm_top
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == lpm_top_kit
   SIGNOFF PASS lpm_top_kit: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_eco1
   SIGNOFF PASS lpm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_r2
   SIGNOFF PASS lpm_top_r2: 31 passed; not applicable: antenna, rebuilt, faults
   check-reset-overlap  PASS (exit 0)
   check-handoff: PASS
   signoff: every level and every own check passed, both ECOs and release 1.2's top too, and the hand-off is complete

All twenty-eight own checks passed: the seven of the frozen database, the
five ``check-kit-*``, the six ``check-eco1-*``, ``check-reset-overlap`` and
the nine ``check-r2-*``, among them the clock slew at every pin of release
1.2's trees at every corner in both modes (at most 51.0 ps at SS). The four
hand-off folders were built with ``commit ee5f4d332786``, ``tree clean``.
Every figure of the six reports equals the record in ``runs/signoff.csv``
to the digits that the reports print, so the five earlier databases were
rebuilt with the figures of release-2 and ``lpm_top_r2`` with those of
signoff-r2-5. The hand-off's timing of each folder alone:

.. list-table::
   :header-rows: 1

   * - Folder
     - Worst setup, folder against sign-off
     - Worst hold, folder against sign-off
   * - frozen
     - +75.8 ps against +86.9 ps
     - +6.9 ps against +6.7 ps
   * - kit_eco
     - +40.5 ps against +49.2 ps
     - +9.0 ps against +10.2 ps
   * - eco1
     - +40.5 ps against +46.7 ps
     - +9.0 ps against +9.9 ps
   * - r2
     - +13.6 ps against +28.3 ps
     - +14.7 ps against +13.2 ps

The plain timer reads the setup of ``r2`` 14.7 ps worse than the sign-off,
within the check's tolerance of 18.8 ps (2% of the core period), from the router's extraction of the top, whose
wire capacitance stands 8.2% over the sign-off's (8.6 to 8.9% for the other
folders' tops).

Not run here: ``make proofs`` and ``make proof-overlap``, which stay outside
both the landing checks and the release run, and ``make check-r2-skew``,
which checks the routed tree before the hold stage and fails on r2-19 (15.2
ps in the channels, 8.4 ps in the east column, against 5 ps).

Run release-4
~~~~~~~~~~~~~

Run release-4 is ``make signoff`` alone in a fresh clone of commit ca6d58b
beside the project's checkout, with ``build/`` a link to an empty folder,
after ``lpm_top_r2`` moved to the layout of run r2-29, whose sign-off run
signoff-r2-7 wrote the record rows that the release bars compare (setup
repair held to failing paths, hold repair to the endpoints under its aim of
17 ps, the west strip levelled at both corners). A first release run of
commit ef0422c was stopped by hand five minutes in, so that the hold stage's
router-only option could move into the tools' hook file. Run release-4
took 174 minutes: 19 minutes to build both levels to GDS with both
ECOs and release 1.2's top, 29 minutes for the lanes' round, 53
minutes for the tops' round, 59 minutes for the round of
``lpm_top_eco1`` and ``lpm_top_r2`` with the own checks beside it, and
14 for the hand-off and its timing.

.. code-block:: text

   == lpm_lane
   SIGNOFF PASS lpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == lpm_lane_kit
   SIGNOFF PASS lpm_lane_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lpm_top
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == lpm_top_kit
   SIGNOFF PASS lpm_top_kit: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_eco1
   SIGNOFF PASS lpm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_r2
   SIGNOFF PASS lpm_top_r2: 31 passed; not applicable: antenna, rebuilt, faults
   check-handoff: PASS
   signoff: every level and every own check passed, both ECOs and release 1.2's top too, and the hand-off is complete

All twenty-eight own checks passed: the seven of the frozen database, the five
``check-kit-*``, the six ``check-eco1-*``, ``check-reset-overlap`` and the
nine ``check-r2-*``, among them the clock slew at every pin of release 1.2's
trees at every corner in both modes (at most 50.0 ps at SS) and the port
registers within 22.3 ps of the mean at SS. The four hand-off folders were
built with ``commit ca6d58b1083d``, ``tree clean``. The record check of each
of the six runs passed, comparing 15 or 16 of its figures with the rows in
``runs/signoff.csv``, so the five earlier databases were rebuilt with the
figures of release-2 and ``lpm_top_r2`` with those of signoff-r2-7. The
hand-off's timing of each folder alone:

.. list-table::
   :header-rows: 1

   * - Folder
     - Worst setup, folder against sign-off
     - Worst hold, folder against sign-off
   * - frozen
     - +75.8 ps against +86.9 ps
     - +6.9 ps against +6.7 ps
   * - kit_eco
     - +40.5 ps against +49.2 ps
     - +9.0 ps against +10.2 ps
   * - eco1
     - +40.5 ps against +46.7 ps
     - +9.0 ps against +9.9 ps
   * - r2
     - +27.3 ps against +40.5 ps
     - +16.3 ps against +10.7 ps

Not run here: ``make proofs`` and ``make proof-overlap``, which stay outside
both the landing checks and the release run, and ``make check-r2-skew``,
which checks the routed tree before the hold stage and fails on r2-29 (15.5
ps in the channels, 9.5 ps in the east column, against 5 ps).

Release 1.3
-----------

Release 1.3 brings the result egress's reset patch into ``lpm_top_r2`` by a
new run from synthesis of the mended RTL (run r2-32, sign-off run
signoff-r2-9).

Run release-5
~~~~~~~~~~~~~

Run release-5 is ``make signoff`` alone in a fresh clone of commit 646f07a
beside the project's checkout, with ``build/`` a link to an empty folder,
after ``lpm_top_r2`` was built again from the RTL with the result egress's
reset patch (release 1.3, layout r2-32, whose sign-off run signoff-r2-9
wrote the record rows that the release bars compare). The landing checks of
the same commit ran beside it in a clone of their own (18 steps passed in
19.5 minutes). It took 109 minutes: 10 minutes to build both levels to GDS
with both ECOs and the re-implemented top, 16 minutes for the lanes' round,
34 minutes for the tops' round, 40 minutes for the round of ``lpm_top_eco1``
and ``lpm_top_r2`` with the own checks beside it (20 minutes), and 9 for the
hand-off and its timing.

.. code-block:: text

   == lpm_lane
   SIGNOFF PASS lpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == lpm_lane_kit
   SIGNOFF PASS lpm_lane_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lpm_top
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == lpm_top_kit
   SIGNOFF PASS lpm_top_kit: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_eco1
   SIGNOFF PASS lpm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_r2
   SIGNOFF PASS lpm_top_r2: 31 passed; not applicable: antenna, rebuilt, faults
   check-handoff: PASS
   signoff: every level and every own check passed, both ECOs and release 1.2's top too, and the hand-off is complete

The last line is the target's message as that commit had it; later commits
call ``lpm_top_r2`` the re-implemented top. All twenty-nine own checks
passed: the seven of the frozen database, the five ``check-kit-*``, the six
``check-eco1-*``, ``check-reset-overlap`` and the ten ``check-r2-*``, among
them ``check-r2-egress`` (all 81 packets whole on release 1.3's RTL, the
header lost on release 1.1's), the clock slew at every pin of the
re-implemented top's trees at every corner in both modes (at most 51.4 ps at
SS) and the port registers within 26.3 ps of the mean at SS. The four
hand-off folders were built with ``commit 646f07acc12a``, ``tree clean``.
The record check of each of the six runs passed, comparing 15 or 16 of its
figures with the rows in ``runs/signoff.csv``, so the five earlier databases
were rebuilt with the figures of release-2 and ``lpm_top_r2`` with those of
signoff-r2-9. The hand-off's timing of each folder alone:

.. list-table::
   :header-rows: 1

   * - Folder
     - Worst setup, folder against sign-off
     - Worst hold, folder against sign-off
   * - eco1
     - +40.5 ps against +46.7 ps
     - +9.0 ps against +9.9 ps
   * - r2
     - +27.3 ps against +42.9 ps
     - +13.5 ps against +10.0 ps

The frozen and ``kit_eco`` folders read as in release-4. The plain timer reads
the setup of ``r2`` 15.7 ps worse than the sign-off, within the check's
tolerance of 18.8 ps (2% of the core period).

Not run here: ``make proofs`` and ``make proof-overlap``, which stay outside
both the landing checks and the release run, and ``make check-r2-skew``,
which checks the routed tree before the hold stage and fails on r2-32 (18.9
ps in the west strip, 16.5 ps in the channels, 5.8 ps in the east column,
against 5 ps).

Release 1.4
-----------

Release 1.4 keeps release 1.2's layout of ``lpm_top_r2`` (run r2-29) and
brings the result egress's mend in by a functional ECO stage after hold
repair (run r2-34, sign-off run signoff-r2-10), which gives release 1.2's
figures back with the mend.

Run release-6
~~~~~~~~~~~~~

Run release-6 is ``make signoff`` alone in a fresh clone of commit 5e543ad
beside the project's checkout, with ``build/`` a link to an empty folder,
after ``lpm_top_r2`` was brought back to release 1.2's layout with the result
egress's mend as a functional ECO (release 1.4, layout r2-34, whose sign-off
run signoff-r2-10 wrote the record rows that the release bars compare). The
landing checks of the same commit ran beside it in a clone of their own for
its first half hour (18 steps passed). It took 122 minutes: 14 minutes to
build both levels to GDS with both ECOs and the re-implemented top, 19
minutes for the lanes' round, 37 minutes for the tops' round, 42 minutes for
the round of ``lpm_top_eco1`` and ``lpm_top_r2`` with the own checks beside
it (20 minutes), and 10 for the hand-off and its timing. The re-implemented
top's ECO stage gave the same DEF as the checkout's r2-34.

.. code-block:: text

   == lpm_lane
   SIGNOFF PASS lpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == lpm_lane_kit
   SIGNOFF PASS lpm_lane_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lpm_top
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == lpm_top_kit
   SIGNOFF PASS lpm_top_kit: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_eco1
   SIGNOFF PASS lpm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_r2
   SIGNOFF PASS lpm_top_r2: 31 passed; not applicable: antenna, rebuilt, faults
   check-handoff: PASS
   signoff: every level and every own check passed, both ECOs and the re-implemented top too, and the hand-off is complete

All twenty-nine own checks passed: the seven of the frozen database, the five
``check-kit-*``, the six ``check-eco1-*``, ``check-reset-overlap`` and the
ten ``check-r2-*``, among them ``check-r2-egress`` (all 81 packets whole on
the mended RTL, the header lost in 64 of 81 on release 1.1's), the clock slew
at every pin of the re-implemented top's trees at every corner in both modes
(at most 50.0 ps at SS) and the port registers within 22.3 ps of the mean at
SS. The four hand-off folders were built with ``commit 5e543adf2615``,
``tree clean``. The record check of each of the six runs passed, comparing
15 or 16 of its figures with the rows in ``runs/signoff.csv``, so the five
earlier databases were rebuilt with the figures of release-2 and
``lpm_top_r2`` with those of signoff-r2-10. The hand-off's timing of each
folder alone:

.. list-table::
   :header-rows: 1

   * - Folder
     - Worst setup, folder against sign-off
     - Worst hold, folder against sign-off
   * - eco1
     - +40.5 ps against +46.7 ps
     - +9.0 ps against +9.9 ps
   * - r2
     - +27.3 ps against +40.5 ps
     - +16.3 ps against +10.7 ps

The frozen and ``kit_eco`` folders read as in release-4. The plain timer reads
the setup of ``r2`` 13.2 ps worse than the sign-off, within the check's
tolerance of 18.8 ps (2% of the core period).

Not run here: ``make proofs`` and ``make proof-overlap``, which stay outside
both the landing checks and the release run, and ``make check-r2-skew``,
which checks the routed tree before the hold stage and fails on r2-34 as on
r2-29 (15.5 ps in the channels and 9.5 ps in the east column, against 5 ps).

Release 1.5
-----------

Release 1.5 brings the flush handshake's mend, each request with its phase
and each acknowledge with the phase that it answers, into release 1.4's
layout of ``lpm_top_r2`` by a second functional ECO stage (run r2-35, sign-off
run signoff-r2-11), and adds the repeated-reset check to the re-implemented
top's own checks.

Run release-7
~~~~~~~~~~~~~

Run release-7 is ``make signoff`` alone in a fresh clone of commit 6a84523
beside the project's checkout, with ``build/`` a link to an empty folder. The
landing checks of the same commit ran beside it in a clone of their own for
its first 35 minutes (18 steps passed), and the checkout's own checks of
r2-35's layout for some minutes more. It took 141 minutes, 19 more than
release-6, of which the repeated-reset check took 147 s. The re-implemented
top's two ECO stages gave the same DEF as the checkout's r2-35.

.. code-block:: text

   == lpm_lane
   SIGNOFF PASS lpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == lpm_lane_kit
   SIGNOFF PASS lpm_lane_kit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == lpm_top
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == lpm_top_kit
   SIGNOFF PASS lpm_top_kit: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_eco1
   SIGNOFF PASS lpm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   == lpm_top_r2
   SIGNOFF PASS lpm_top_r2: 31 passed; not applicable: antenna, rebuilt, faults
   check-handoff: PASS
   signoff: every level and every own check passed, both ECOs and the re-implemented top too, and the hand-off is complete

All thirty own checks passed, release-6's twenty-nine and
``check-r2-repeat``, which kept every rule in all 9,600 trials on the mended
RTL and found the internal-reset rule broken in 437 of each 4,800 on release
1.4's, as it must. The four hand-off folders were built with ``commit
6a8452362c6e``, ``tree clean``. The record check of each of the six runs
passed, comparing 15 or 16 of its figures with the rows in
``runs/signoff.csv``, so the five earlier databases were rebuilt with the
figures of release-2 and ``lpm_top_r2`` with those of signoff-r2-11. The
hand-off's timing of each folder alone:

.. list-table::
   :header-rows: 1

   * - Folder
     - Worst setup, folder against sign-off
     - Worst hold, folder against sign-off
   * - eco1
     - +40.5 ps against +46.7 ps
     - +9.0 ps against +9.9 ps
   * - r2
     - +27.3 ps against +40.5 ps
     - +16.6 ps against +11.2 ps

The frozen and ``kit_eco`` folders read as in release-4. The plain timer reads
the setup of ``r2`` 13.2 ps worse than the sign-off, within the check's
tolerance of 18.8 ps (2% of the core period).

Not run here: ``make proofs`` and ``make proof-overlap``, which stay outside
both the landing checks and the release run, and ``make check-r2-skew``,
which checks the routed tree before the hold stage and fails on r2-35 as on
r2-29 (15.5 ps in the channels and 9.5 ps in the east column, against 5 ps).
