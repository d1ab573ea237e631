Barrhead-LPM design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. Each finding below came with a case
that fails. The plan was corrected for each, and the specification (the
Barrhead-LPM design plan and interface documents) carries the fix. A second
reading of the plan against the requirements added findings S1 to S6. The
reset bridges' change of release 1.1 was reviewed on its own, by a reviewer
who read only the interface and the patch (findings E1 to E7), and so was the
result egress's change of release 1.3 (G1 to G5), and the flush handshake's
change of release 1.5 (H1 to H5). The top's
re-implementation of release 1.2 was reviewed in two parts: faults P1 to P5,
shown against the hold-buffer record before the plan's section was written,
and T1 to T9 from a reviewer who read only the requirements, the interface
and that section.

The last column names the test or run that covers the finding. The bench runs
are the ``+test=`` runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``tap_ready`` built from a registered free-pair level lets beats of the
       next snapshot in for three cycles after a snapshot fills the last free
       pair, so they overwrite a pair that is being stepped.
     - high
     - Admission by credits in ``u_dist``: 2 free pairs a lane after reset,
       less one at a first beat, plus one at ``ing_release``. Once a snapshot
       starts, all 256 beats are taken.
     - bench ``accumulate`` (three snapshots back to back)
   * - R2
     - A coefficient, bin-count or span-table write inside an accumulation
       or readout mixes two configurations in one result, and a write that
       closes ``tap_ready`` mid-snapshot can deadlock.
     - high
     - Staging and committed sets in the decoder. The committed set becomes
       active only between accumulations, through ``ctl_load``. Packets never
       close ``tap_ready``.
     - bench ``accumulate`` (writes mid-accumulation and mid-readout)
   * - R3
     - With ping-pong buffers the second snapshot waits a whole snapshot
       before stepping and takes about 262,000 cycles, against 135,000.
     - high
     - Admission at most 300 cycles before every lane can step the snapshot,
       fits as pipelines with precomputed reciprocals. The figure is the
       worst snapshot of a back-to-back workload.
     - bench ``workload``, sign-off goal ``bench_snapshot_cycles``
   * - R4
     - Without drain slots the FIR's last ``d`` outputs of a bin are never
       written, or the cycle count depends on ``STEP_TAPS``.
     - medium
     - 258 slots a bin for every tap count. Slots 256 and 257 feed zeros.
     - bench ``short`` and ``workload`` (every bin's words compared with the
       model)
   * - R5
     - A negative profile word read as unsigned converts to about 190 dB and
       sets the whole span's slope.
     - high
     - Values at or below zero take the floor code 0, and each span and lane
       reports its floored count.
     - bench ``dark``
   * - R6
     - A span of one bin divides by zero, and a span past the bin count fits
       words no snapshot wrote.
     - medium
     - COMMIT refuses such a table with status 0x05, and the running
       configuration stays.
     - bench ``config``
   * - R7
     - Registers behind a clock gate that is closed during reset keep their
       old values through a synchronous reset.
     - high
     - Every gate's functional enable includes the synchronous reset.
     - four-state reset simulation, gate-level runs from random starts
   * - R8
     - A reset of one domain cuts packets: the decoder reads a payload word
       as a header, a result packet ends without ``res_last``, and a pointer
       cleared before the flush request shows stale words.
     - high
     - Flush handshake, management-side packet tracking (drop the rest of a
       cut configuration packet, abort trailer for a cut result packet), reset
       held until the flush ends.
     - bench ``core_reset``, ``mgmt_reset``, ``reset_sweep``, ``reset_both``
   * - R9
     - Four rotated 256x64 SRAMs take 168 of the lane's 172 um, and rotated
       M4 stripes run parallel to the M5 straps.
     - high
     - Unrotated R0 and MY pairs facing a shared register column.
     - floorplan check in CI (macro orientation), lane layout picture
   * - R10
     - The 2.0% top share of IR drop is below what a bump feed gives at
       this power density.
     - medium
     - Bumps fed as points along the M9 straps under each pad. The 3% is
       shared as 0.6% in a lane and 2.4% at the top.
     - sign-off ``ir`` at both levels: the lane passes at 0.42%, the top at
       1.81% on VDD and 1.65% on VSS, with lane 7 beside the keep-out fed
       from the ring (run top-route-4)
   * - R11
     - A 16 x 16 product in one stage needs about 950 ps at SS.
     - medium
     - Every product takes two stages.
     - placed timing at SS at both levels, and sign-off setup at SS with
       the products in place (lane +7.1 ps, top +86.9 ps, run signoff-2)

The first review also estimated that the late kit update's ban on full-adder
and majority cells costs 26 to 37% of a lane's cell area if the adder map uses
them freely. The first synthesis counts those cells at each level. The kit
update's ECO rebuilt them, and the lane's standard-cell area rose from 2,914
to 3,527 um2 (21%), its final utilization from 56.44% to 62.08% (runs
signoff-3 and signoff-kit-2).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The Kerr term appears in the imaginary part of ``conj(N)(B - A)``. A
       0.01 rad nonlinear phase gives a real part of -0.00005, which the
       readout floors, so the profile would not measure power.
     - high
     - The correlation takes ``-Im{conj(N)(B - A)}`` for the ``exp(-j phi)``
       convention. The model's tests check the sign on a synthetic link with
       a known nonlinear strength.
     - model tests (correlation sign), bench ``short``
   * - S2
     - Activating the configuration at admission changes the span table
       during the previous readout, and activating it after the fits maps the
       first beats with the old scale.
     - high
     - The first admission of an accumulation waits for the readout, the
       fits and the lanes' load. A COMMIT before the first beat lowers
       ``tap_ready`` and reloads. A beat in the same cycle as the COMMIT wins.
     - bench ``commit_race``
   * - S3
     - A load in the middle of a multi-packet update gives lanes 0 to 3 new
       taps and 4 to 7 old ones, and a span table checked only on its own is
       later made invalid by a smaller bin count.
     - high
     - Writes go to a staging set, and only COMMIT, which checks the whole
       set, makes it eligible.
     - bench ``config``
   * - S4
     - An asynchronously asserted reset reaches data inputs and clock-gate
       enables at an arbitrary time, so some FIFO bits take a new word and
       others keep the old one.
     - high
     - Two plain registers after the reset synchronizer, so every synchronous
       reset, port block and gate enable asserts on a clock edge.
     - bench ``reset_sweep``
   * - S5
     - The abort word arrives as the last word of a packet whose header
       length it matches, so the host reads it as a result, and blocking the
       port during a flush withdraws a word that was already offered.
     - medium
     - Every packet ends with a trailer, 32'hE000_0000 when whole and
       32'hE0AB_0000 when aborted. The offered word sits in a management-side
       register outside the flush.
     - bench ``abort``
   * - S6
     - The requirements name the tap bus's reach to the farthest lane's
       buffer write as a known risk, and the cycle budget has a row for it,
       but no test looks at the write edge. One more register on the tap
       path moves every buffer write from T+4 to T+5, lengthens a snapshot
       from 132,393 to 132,396 cycles, and still passes every bench run.
     - medium
     - The interface fixes the buffer write at T+4 for a beat taken at edge
       T. A checker bound into the top holds every beat's write into the
       received and reference buffers of each lane's pair to that edge, at
       its word address and with its mapped data.
     - SRAM check over every bench run (largest latency 4 cycles in all
       eight lanes), which fails on a copy with one more channel register

Reset bridge change
-------------------

Release 1.1 makes each reset bridge see the other domain's pin through a
reset synchronizer of its own clock and a further register, and release only
with that pin seen high and both of its FIFO flushes ended. The reviewer
worked pin timings edge by edge through the bridges at the specification's
clocks, with a synchronizer's first stage allowed to resolve one edge late,
and took the flush handshake as the interface described it. No fault of the
patch's logic was shown. The findings below are faults and gaps of the
interface text, each corrected there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release bound is 9 management plus 8 core cycles, which is
       30.028 ns, but the text gave 30.0 ns, so a check of the stated bound
       can fail on a design that keeps the derivation.
     - low
     - The bound is written as 30.03 ns and taken as 30.1 ns for the window
       and the release.
     - overlapping-reset check (release of the management port within
       30.1 ns in every trial); formal release bound
   * - E2
     - With the core pin rising last, the management side's reset ends up to
       1.26 ns before the core's, while the ports table said ``cfg_ready``
       stays low until both resets end and also rises in the first cycle
       after the management side's reset ends.
     - low
     - Each port stays closed until its own domain's reset ends, and the
       text says which domain ends first.
     - overlapping-reset check (each port judged against its own domain)
   * - E3
     - The text did not say when a domain reset again during an earlier
       handshake raises its request. A request that waited for the old
       acknowledge to drop could arrive after the other domain has left its
       reset, which is the fault that the change removes.
     - medium
     - The request rises in the first cycle after the synchronizer asserts,
       whatever state an earlier handshake is in, and the far side
       acknowledges while in reset itself.
     - formal proof of the overlap rule on the patched top, from any start
       state
   * - E4
     - "Drops the request once its reset has ended" could be read as the
       internal reset, which waits for the flush, so the handshake would
       never end.
     - low
     - The request drops once the side's synchronizer has released.
     - overlapping-reset check, four-state reset check on the patched RTL
   * - E5
     - "Seen high for two cycles of its own clock" could name either
       domain's clock.
     - low
     - Two cycles of the domain's own clock.
     - formal proof of the overlap rule
   * - E6
     - ``tap_ready`` could rise up to 10 core cycles before ``cfg_ready``
       when the management pin rises last, against a table that said both
       ports stay closed until both resets end.
     - low
     - Covered by E2's fix, with the order stated.
     - overlapping-reset check (``tap_ready`` against the core's release)
   * - E7
     - Nothing said what the resets do in shift, where ``test_mode`` holds
       the synchronizers inactive and each domain's release would follow
       the other pin.
     - low
     - With ``test_mode`` high every synchronizer reads inactive and neither
       pin resets either domain.
     - scan shift check of the ECO's netlist (every chain, ``test_mode``
       high)

Result egress change
--------------------

Release 1.3 holds the result egress's FIFO ready in the management domain's
internal reset (``eco/egress_reset.patch``). The reviewer read only the
interface, the patch and the blocks that its reason names, and worked cases
edge by edge at the specification's clocks with each synchronizer resolving
in 2 or 3 edges: a management reset alone in each cycle of a transfer with
``res_ready`` high, low and toggling, a core reset alone, overlapping and
window pairs, an abort trailer owed at a management reset, the first cycle
after each reset, power-up and shift. A model of the bridges, the FIFOs, the
drop unit and the egress with random late synchronizers, written for the
review and not kept, lost a header in 117 of 3,000 runs before the patch and
in none after it. No fault of the patch's
logic was shown, and the claim that the other three FIFO users already hold
off in their domain's reset held. The findings below are faults of the
interface text, each corrected there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The crossing FIFO holds 16 words and a result packet at least 19, so
       no whole packet can be in it at a management reset. What is lost is
       the part of a packet still in the FIFO, and the host gets that packet
       without ``res_last`` or a trailer.
     - low
     - Port closing says so.
     - the review's model only, which is not kept
   * - G2
     - "A result packet that had not started is kept" named no instant. A
       packet whose first word left the formatter 4 ns after the pin fell,
       before the flush request reached the core, was dropped.
     - low
     - The packet is kept if its first word had not left the formatter when
       the request reached the core side, at most 4 management and 3 core
       cycles after the pin falls.
     - ``make check-r2-egress`` for a kept packet; the dropped case in the
       review's model only
   * - G3
     - An abort trailer owed when a management reset begins is dropped, so
       the packet that the core reset cut ends without ``res_last``, while
       the text promised the trailer.
     - low
     - The trailer sentence names the exception, and Management reset alone
       states it.
     - the review's model only
   * - G4
     - The management port can take a word on the 4th edge after its pin
       falls, against "at most 3 cycles".
     - low
     - The port closes on the 3rd or 4th edge, and a word offered before
       then can still be taken.
     - the review's model only
   * - G5
     - "No port moves a word while any FIFO side is flushing" misses the
       first cycle of the domain's own reset, where the side is already
       blocked and the port register still holds its earlier value.
     - low
     - The exception is stated, and a configuration word taken there is
       lost.
     - the review's model only

Top re-implementation
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tap class's 27 ps is OCV on the whole 266 ps latency at FF, with
       no common path to credit. Clocking the port registers 16 ps early, as
       far as the port register skew limit allows at FF, leaves each of 417
       inputs about 23 ps short and moves the same loss onto the channel
       registers behind them.
     - high
     - Port registers stay at the mean. Each tap input gets a designed delay
       behind its port buffer, sized at FF and checked at SS, counted in the
       hold target.
     - the clock-tree stage's tap delay report; hold and setup of the tap
       inputs at sign-off
   * - P2
     - A commit gate driving 1,317 registers through one ICG is a level
       deeper than a 32-register staging gate (about 30 ps at FF), so the
       commit copy's skew returns to about 37 ps however small the OCV.
     - high
     - Every gated and free branch of a region has the same depth and
       matched leaf load, with gates cloned per cluster, and the nominal skew
       between branches is checked on the routed tree.
     - ``make check-r2-skew`` on the routed top before the hold stage
   * - P3
     - An output port register clocked x early needs about 35 + 0.95x ps
       from clock to pin at FF; the management outputs fail once x passes
       about 10 ps, and ``tap_ready`` needs about 69 ps whatever its clock.
     - medium
     - Output registers stay at the mean or later; ``tap_ready`` gets a
       stated delay before its pin.
     - the clock-tree stage's tap delay report; output hold at sign-off
   * - P4
     - 23,400 synthesized cells plus the frozen top's 7,074 others plus about
       400 tap port buffers is about 30,900 before any hold cell, so a
       target of 30,000 placed cells cannot follow.
     - medium
     - At most 34,000 placed cells and at most 3,000 hold cells, tightened
       by the budget that the sorted added cells give.
     - ``make record-added-cells``; the plan's budget table
   * - P5
     - The command's frozen placement, netlist, logic and clock-tree kinds
       fail by design when every standard cell is replaced, and a layers
       entry for M2 to M7 compares the new signal wires.
     - medium
     - The configuration keeps ports, pins, pin order, outline and M8 and M9
       with their vias; lane origins and orientations, M1 and M2 rails, M7
       connectors and feed points are compared by the project's own check.
     - ``make check-r2-layout``
   * - T1
     - The tap ports' budget cancels the port registers' latency against an
       outside register without saying how the constraints show that. With
       plain port delays on the propagated clock the tap inputs would need
       about 22 delay cells each.
     - high
     - The plan states the model the constraints already use: every port
       delay counts from the mean arrival of its clock at the top's
       registers (a reference pin at the mean), so only the OCV of the
       latency stands against a port path. The management ports follow the
       same model.
     - sign-off port budgets and port register skew in both modes
   * - T2
     - The hold budget of 3,000 cells is not derived. Tap inputs at three
       cells each take 1,251, and channel registers into lane inputs take up
       to 1,696 more if the lanes sit 30 ps late.
     - medium
     - The lanes are balanced to the top's mean at both corners, and the
       hold cells are counted by class from the hold stage's list of
       repaired endpoints.
     - ``make record-hold-buffers-r2``; the target of 3,000 is still missed
       (4,651 on run r2-19, 2,271 of them on the tap inputs)
   * - T3
     - The banned cells are named only at synthesis, while the tree,
       repairs and hold repair pick their own cells.
     - medium
     - Every layout stage reads the update's dont-use list, and the tree and
       hold repair use named plain buffers.
     - ``make check-r2-cells`` on the final top
   * - T4
     - Hold repair at FF in the functional mode alone could miss a scan hop
       in shift, and the repaired top gets no setup check after its route.
     - medium
     - Scan inputs are timed in function too, so shift adds no hold
       endpoint; the hold stage routes the touched nets, extracts again and
       reports setup and hold at SS and FF.
     - sign-off timing in both modes at SS and FF; the hold stage's reports
   * - T5
     - The 900 cells allowed for trees, port buffers and chain buffers are
       below the tree rules' own lower bound of 933, and the setup line has
       no basis.
     - low
     - The budget table gives 1,200 cells to trees, port buffers and chain
       buffers.
     - the cell counts by kind in the runs' record (897 tree cells with the
       25 gate clones and 85 repeaters, 38 port buffers and 5 chain buffers
       on run r2-19); ``make record-added-cells`` does not read release
       1.2's top
   * - T6
     - Leaf and head counts cannot come from halving, and a gate's head can
       drive leaves in two regions.
     - low
     - Cuts are proportional (ceil(n/16) leaves, ceil(k/6) heads), as the
       tree script does, and a gate's registers are cut per region first, so
       that no head drives two regions.
     - the tree stage's balance report and the branch skew check's tables
   * - T7
     - Scan order by gate does not follow the clones, which exist only after
       the tree, so a chain crosses clone branches about 13 times in the
       committed set.
     - low
     - The tree stage stitches the chains again head by head once the
       clones stand.
     - the hold-buffer record's scan hop class (``make
       record-hold-buffers-r2``); scan shift check of the final netlist
   * - T8
     - The section placed the staging and committed sets inconsistently, so
       the commit pairs across regions cannot be counted.
     - low
     - The section states where each set stands after placement.
     - the skew check's commit and refill pairs
   * - T9
     - Region delays built of cells match at FF but leave wire-heavy and
       cell-heavy regions apart at SS by about 20 ps.
     - low
     - The region delays are chosen against both corners at once on
       estimates, then resized among threshold voltages on the trial route
       for the smaller gap at SS and FF. The routed branches are levelled at
       FF alone, since levelling at both corners widened the skew at FF
       (runs r2-5 and r2-20), so a residue at SS stays and costs setup.
     - the tree stage's balance report at SS and FF; flat timing at SS; the
       setup row of the pending list

Clock tree repeaters
--------------------

The upper trunk levels got repeaters and every tree cell a slew limit after
the clock slew check, read at every pin of the trees, found 155 ps at SS on
the upper trunk nets of run r2-16. The plan's section was reviewed again on
that change. Figures from runs are those of r2-19 and its sign-off run
signoff-r2-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every sink of a level gets the same number of repeaters, so a sink
       29 um from its driver and one 146 um away pass two repeaters each
       over very different wire, about 15 ps apart at FF and 19 ps at SS,
       three times the 5 ps budget between branches.
     - high
     - Not fixed in release 1.2: the trunk sizing on the trial route and the
       levelling by threshold voltage take up part of it, and the channels
       end at 15.2 ps and the east column at 8.4 ps. A tree whose long
       levels run as a centre-driven spine with short equal stubs would
       share the repeaters.
     - ``make check-r2-skew`` (fails); the pending row on the branch skew
   * - R2
     - A repeater chain per sink is unshared clock path, so two registers
       under different sinks of a repeated level share less than the
       section's table gave (the upper trunk), and their OCV skew grows.
     - high
     - The table counts the shared latency down to the level where a pair
       splits: 114 ps median for the commit and refill pairs at FF, with
       19.7 and 18.6 ps of skew after CRPR, against 27.2 and 21.9 ps in the
       frozen top.
     - ``make record-hold-buffers-r2``
   * - R3
     - Levelling by threshold voltage at FF alone has little range once the
       slew limit takes R-Vt away from heavy leaves, and the corner steps
       differ, so a branch level at FF stands about 10 ps off at SS, where
       setup is signed off.
     - medium
     - Not fixed: levelling at both corners (r2-20) left setup where it was
       and widened the skew at FF. Setup at SS is +28.3 ps against the
       target of +46.7 ps.
     - sign-off slack at SS; the pending row on setup
   * - R4
     - The lanes' 30 ps window to the top's registers costs a hold cell or
       more on each of the lanes' 2,024 port endpoints at its edge, and in
       shift the lanes' scan ports need their own delay.
     - medium
     - The lane branch is delayed to the top's mean: the lanes stand +6.8
       to +13.9 ps at SS and -3.2 to +4.1 ps at FF. Shift is timed at both
       corners and passes hold; the lane outputs take 1,038 hold cells.
     - flat timing in both modes; sign-off hold in shift
   * - R5
     - The 3,000 hold cells hold only if few of the 4,658 endpoints within
       one buffer of their need get one, beside 1,250 to 1,670 cells on the
       tap inputs alone.
     - medium
     - Not met: 4,651 hold cells, 2,271 of them on the tap inputs.
     - ``make record-hold-buffers-r2``; the pending row on hold cells
   * - R6
     - The section gives no tree for ``clk_mgmt``, so the management port
       delays and chain 20's shift hold have no latency to count from.
     - medium
     - The section states the ``clk_mgmt`` tree, built by the same rules
       from its own pin (about 145 ps at FF).
     - sign-off port budgets and skew on ``clk_mgmt``
   * - R7
     - Leaves of equal counts can straddle registers at two lanes 200 um
       apart, whose leaf net no cell drives within the slew limit.
     - medium
     - The section states the span cuts that the tree script makes (leaves
       at most 30 um, heads' leaves at most 60 um).
     - the project's clock slew check at every pin of the trees (51.0 ps at
       SS)
   * - R8
     - The 1,200 cells for trees, port and chain buffers leave the
       repeaters out, and their power is not stated.
     - low
     - 897 tree cells (85 repeaters among them), 38 port buffers and 5
       chain buffers stay within the row; the top's clock network draws
       5.2 mW at the workload against 4.8 mW before the repeaters.
     - the cells by kind in the runs' record; sign-off power


Flush handshake change
----------------------

Release 1.5 gives each flush request a phase and each acknowledge the phase
of the request it answers (``eco/flush_answer.patch``). The reviewer read only
the interface's sections on resets and port closing, the patch and the blocks
that it rests on, and worked cases edge by edge at the specification's clocks
with each synchronizer resolving in 2 or 3 edges: a pin that falls again 1 to
15 cycles after it rose, before and after its request drops and before and
after the far side sees the drop, in either domain; overlapping and window
pairs; power-up; and shift. A simulation model written for the review and not
kept (the bridges, both FIFOs and their users, random single, double and
overlapping resets at random clock phases) checked every word read, deadlock,
the far side's acknowledge and view of the request at each release, and the
release times. The review ran on each form of the patch, and the first two
forms failed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The first form raised a hold level in place of a request while the
       old acknowledge was seen, and the far side never acknowledged it. The
       core's view of that acknowledge can be 3 edges old, so a core pin
       falling again 9.9 core cycles after its rise raised a hold after the
       management side had ended its flush and taken a word. The core left
       its reset as its hold dropped, the management side then saw the hold
       and cleared its write pointer under the running reader, and the core
       read stale words.
     - high
     - The hold is gone. Every reset raises a request that the far side
       acknowledges, and the phase tells a fresh acknowledge from the old one.
     - the review's model on the final form (no stale word in 99,000
       rounds); ``make check-r2-repeat``; the ``flush_answer`` tasks of ``make
       proof-overlap``
   * - H2
     - The second form set the phase while the request was low. With one bit
       of the far synchronizer resolving late, the far side saw the new phase
       before the earlier drop of the request and returned it with the old
       acknowledge, so the core left its reset with the far side's view of
       the request and its acknowledge raised, and the result FIFO stayed
       blocked on both sides until the next reset (9 of 36,000 double core
       resets).
     - high
     - The phase changes only on the edge that raises the request.
     - the review's model on the final form (none in 36,000, the failing seed
       among them); ``make check-r2-repeat``
   * - H3
     - A core pin that falls again after the management side has ended its
       part of the flush opens ``cfg_ready`` between the two flushes, while
       the text said it stays low until the flush has ended.
     - low
     - Core reset alone says that such a fall starts a new reset and that
       ``cfg_ready`` falls again within the figures.
     - ``make check-r2-repeat`` (``cfg_ready`` low by the bound after every
       fall)
   * - H4
     - The phase registers have no reset. A four-state simulation that starts
       with a request high and its phase unknown never leaves reset, since
       the phase is kept while the request is high.
     - low
     - None. From definite power-up states the handshake recovers (800 rounds
       from random flush registers in the model), and the project's
       four-state reset check, which starts every register unknown, passes.
     - ``make check-r2-reset``
   * - H5
     - The management side's release after the later pin's rise reached
       30.000 ns in the model, against the bound of 30.1 ns, before and after
       the patch.
     - low
     - None: within the bound, which the interface derives.
     - ``make check-r2-repeat`` (21.9 ns worst in its cases)
