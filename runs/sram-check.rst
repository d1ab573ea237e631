SRAM check of the tap latency and the test-mode block
=====================================================

The requirements name the tap bus's reach across the die as a known risk: a
beat must reach the farthest lane's buffer write within five cycles of the
west pins, the port registers and the SRAM write included. The interface
document gives the latency exactly. A beat taken at edge T is registered by
the port register at T, the channel register at T+1, the lane's ingest
register at T+2 and its mapping register at T+3, and is written into its
buffer SRAM at T+4. The
design plan's cycle budget has a row for it, but the top-level testbench sees
only the ports, and nothing looked at the write edge. A copy of the RTL with
one more channel register passed every bench run.

The sign-off command's bench may not reach inside the design. A trial with one
reference to ``dut.u_lane0`` in the bench failed its design check (``fail
bench/inside: 1 places where the bench reaches inside the design``). The
assertion is therefore a checker, ``tb/lpm_sram_check.sv``, that is bound into
``lpm_top`` and compiled with the unchanged bench only by the project's own
check, ``scripts/sram_check.py``. The script runs every run of the bench's list
in ``designs/lpm_top.json`` and one more run, ``+test=core_reset
+scan_window``, in the simulator, and each run passes only with ``BENCH
PASS``, the checker's ``SRAM CHECK PASS`` line and no failure line. It also
fails a run whose checker saw a different number of beats than the bench took,
or judged none.

What the checker asserts
------------------------

Cycles are counted in core clock edges. The edge at which the port takes a
beat (``tap_valid`` and ``tap_ready`` high) is edge 0, and the edge at which a
macro stores it (``ce_in`` and ``we_in`` high at the pins of ``u_macro`` in
``u_rx_buf0`` to ``u_ref_buf1``) is edge N. The interface gives N = 4. The
requirement's five cycles hold the port register and the SRAM write, so edge 4
ends the fifth cycle when the cycle in which the beat waits at the pins is
counted as the first. The budget row instead adds five cycles to the 256 beats
(261), which allows N = 5. The checker holds every write to N = 4, which meets
both readings, so any extra stage fails.

For each beat, in each of the eight lanes, the received and the reference
buffer of the pair that its snapshot fills must each be written once, at edge
4, at the beat's word address within the snapshot, with the word that the
interface's mapping gives. The received rails are the 10-bit samples
sign-extended and shifted left by 4. The reference rails are
``sat16((2i - 7) * coef_scale)`` with the scale that the lane's last
``ctl_load`` took at its ports, which must come no later than one cycle after
the beat's edge 0. Snapshots fill pair 0 first after a core reset and then the
pairs in turn. From a snapshot's first beat until the step engine's first read
of a buffer, any other write to it fails as doubled or stray, and a read before
its 256th word fails. A write at any other edge fails as early or late, and a
beat not written by edge 8 fails as missing.

While ``test_mode`` is 1, no SRAM of any lane may have ``ce_in`` high at any
edge, and the contents of all 40 SRAMs when ``test_mode`` falls must equal
those when it rose.

The interface does not say which beats in flight are still written when a core
reset or a scan window comes, so the checker drops those beats and judges
again from the first beat after a core reset. The counts of dropped beats and
of beats taken while it was not judging are printed with the result.

Scan window
-----------

The ``+scan_window`` flag changes the ``core_reset`` run, with the same case.
At beat 100 of its second snapshot, where that run asserts the core reset,
``test_mode`` rises instead. The remaining 156 beats are taken, and stepping of
their pair starts, while ``test_mode`` is 1. Three bursts of 64 cycles with
``scan_en`` at 1 then open every clock gate, and ``test_mode`` falls after
1,395 cycles. The core reset follows and the run goes on as ``core_reset``
does, with every result packet compared with the reference model. In the
window the lanes take beats into one pair, read and write that pair in
stepping, and reach one profile read-modify-write each.

The mutant survivor of ``lpm_profile_port.sv:87`` in the record of mutant
survivors, ``!test_mode`` stuck at 1 in the profile SRAM's enable, was put by
hand into a copy of the RTL. The bench passed, because the next accumulation's
first snapshot overwrites every profile word that the window could change, and
the checker failed:

::

   SRAM FAIL 4418.465 ns cycle 4696: lane 0 profile enabled while test_mode is 1
   SRAM FAIL 4422.229 ns cycle 4700: lane 0 profile enabled while test_mode is 1
   SRAM FAIL 5133.860 ns cycle 5456: lane 0 profile: 1 words changed while test_mode was 1, the first at address 0

Results
-------

Run sram-1 checked the bench, the checker and the RTL of this change with the
simulator on one thread. All 13 runs passed in 45 s, and every beat that the checker
judged was written at edge 4 into both buffers of its pair in all eight lanes.

.. list-table:: Largest write latency in the ``workload`` run, in cycles from edge 0
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Received and reference buffer
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4

Every other run gave 4 in every lane as well. The ``workload`` run's beats
arrive back to back, so the last beat of a snapshot is taken at edge 255 and
written at edge 259. Counting the first beat's cycle at the pins, the 256
beats and the tap pipeline take 260 cycles, one under the budget row's 261.

The table gives the beats of each run and the time of each run. The sign-off
bench's times are the wall times of its runs in ``signoff run
signoff/lpm_top.toml --only design,bench -j 3`` before the change and in the
run with coverage and mutants after it. Its list of runs is unchanged, and
the bench already holds twelve runs, the most the sign-off command allows, so
the scan window is run only by the SRAM check. The two columns differ only by
the machine's load. The SRAM check's times include building the bench for
each run.

.. list-table:: Beats judged and run times in seconds
   :header-rows: 1

   * - Run
     - Beats judged
     - Dropped
     - Not judged
     - Sign-off bench, before
     - Sign-off bench, after
     - SRAM check
   * - ``short``
     - 768
     - 0
     - 0
     - 0.4
     - 0.5
     - 1.8
   * - ``config``
     - 2,048
     - 0
     - 0
     - 1.8
     - 1.3
     - 3.6
   * - ``workload``
     - 768
     - 0
     - 0
     - 9.1
     - 8.3
     - 13.3
   * - ``stalls``
     - 1,536
     - 0
     - 0
     - 0.8
     - 0.7
     - 2.9
   * - ``accumulate``
     - 1,536
     - 0
     - 0
     - 0.6
     - 0.4
     - 2.1
   * - ``core_reset``
     - 1,378
     - 4
     - 0
     - 0.5
     - 0.3
     - 1.6
   * - ``mgmt_reset``
     - 1,280
     - 0
     - 0
     - 0.4
     - 0.5
     - 2.2
   * - ``reset_sweep``
     - 14,336
     - 0
     - 0
     - 5.2
     - 3.5
     - 5.8
   * - ``reset_both +seed=1``
     - 1,024
     - 0
     - 0
     - 0.3
     - 0.3
     - 1.8
   * - ``dark``
     - 768
     - 0
     - 0
     - 0.5
     - 0.3
     - 2.8
   * - ``abort``
     - 1,024
     - 0
     - 0
     - 0.5
     - 0.4
     - 1.9
   * - ``commit_race``
     - 5,120
     - 0
     - 0
     - 1.7
     - 1.5
     - 2.9
   * - ``core_reset +scan_window``
     - 1,378
     - 4
     - 154
     - not run
     - not run
     - 1.9
   * - total
     -
     -
     -
     - 21.8
     - 18.0
     - 44.6

Both levels' bench, coverage and mutants ran after the change with ``-j 3``.

.. list-table:: Sign-off function checks after the change
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines, branches
     - Mutants, all
     - Mutants, control
     - Time
   * - ``lpm_top``
     - 12 of 12 runs pass
     - 99.3%, 99.2%
     - 26 of 30
     - 19 of 20
     - 19.4 min
   * - ``lpm_lane``
     - 12 of 12 runs pass
     - 100%, 100%
     - 30 of 30
     - 18 of 20
     - 6.6 min

The figures equal those of the draws recorded in ``runs/mutants.rst``, with the
same survivors.

Checks on bad inputs
--------------------

Each copy of the RTL below was written under ``build/tb_dev`` and given to the
script by ``--rtl-root``. None is committed.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - Bench
     - First message of the checker
   * - one more channel register in ``lpm_dist`` for the field, symbol,
       valid and first-beat tag
     - ``workload``
     - pass, 132,396 cycles a snapshot
     - ``lane 0 received buffer 0: word 0 of a snapshot written 5 cycles
       after the port took it, the interface gives 4``
   * - received rails not sign-extended in ``lpm_ingest``
     - ``short``
     - fail
     - ``lane 0 received buffer 0: word 0 of a snapshot written as
       3400117005301960, expected f400117005301960``
   * - ingest write of address 100 left out in ``lpm_step_engine``
     - ``short``
     - fail
     - ``lane 0 received buffer 0: word 100 of a snapshot never written``
   * - address 255 written again one cycle later
     - ``short``
     - pass
     - ``lane 0 received buffer 0 written at address 255 with no beat due, a
       doubled or stray write``
   * - ``!test_mode`` taken out of the four buffer enables
     - ``core_reset`` with ``+scan_window``
     - pass
     - ``lane 0 received buffer 1 enabled while test_mode is 1``
   * - ``!test_mode`` taken out of the profile enable
     - ``core_reset`` with ``+scan_window``
     - pass
     - ``lane 0 profile enabled while test_mode is 1``

The script failed on its own inputs as well: with a file in place of the
checker that holds none (``0 SRAM CHECK lines, one expected``) and with an
empty simulator command (``no simulator command given``).

Fit check
---------

Two links of the amplifier fit's survivor answer in Proofs of the mutant
survivors rest on how the top drives the fit and the readout, which the proofs
assume. A second checker, ``tb/lpm_fit_check.sv``, is bound into ``lpm_top``
beside the SRAM checker and compiled with the unchanged bench by the same
script, which takes both files after ``--checker`` and passes a run only with
each checker's result line and no ``FIT FAIL`` line. It asserts two things in
core clock cycles, with the core's internal reset high.

The formatter takes an amplifier word in a cycle in which it pushes the word
of ``amp_due`` (no header, info, slope or second word before it). That cycle
must come at least 8 cycles after the last ``end_valid`` at the amplifier
fit's inputs with lane 7 and a span other than 0 since the core reset, and at
most 4 cycles after the first ``end_valid`` that follows that end. This is the
window in which ``proofs/tilt_finish.sby`` shows the mutant's gain and tilt
equal to the RTL's. A word taken in a reset cycle is counted and not judged,
because the reset empties the formatter's queue. Every result packet that
ends with its trailer must also have taken one amplifier word for each span
after the first.

The span table as the readout reads it (``span_count``, ``span_first`` and
``span_bins`` of ``u_seq``) must equal its value of the cycle before in every
cycle in which ``u_readout`` is not in ``STATE_IDLE``, an unknown state
counting as busy. This is the assumption of ``proofs/readout_spacing.sby``,
which needs only ``span_bins``.

The script fails a run whose bench took whole result packets while the
checker judged none, or judged packets with no busy readout cycle.

Run fit-1 is ``scripts/sram_check.py`` with both checkers on the RTL of commit
005faaa and the 13 runs of the SRAM check, with the simulator on three
threads. All 13 passed in 45 s.
Every one of the 268 amplifier words was taken 27 cycles after its lane 7 end.
No later end came before a read: the shortest gap from a lane 7 end to the
next end was 39 cycles (``config``, ``workload`` and ``reset_sweep``), so the
bound of 4 cycles after a later end was judged at every read but never
reached. The ``mgmt_reset`` and ``reset_both`` runs have packets of one span
only and take no amplifier word.

.. list-table:: Run fit-1
   :header-rows: 1

   * - Run
     - Amplifier words
     - Packets judged
     - Packets unfinished
     - Busy readout cycles
     - Span table changes
   * - ``short``
     - 1
     - 3
     - 0
     - 837
     - 4
   * - ``config``
     - 92
     - 8
     - 0
     - 23,730
     - 4
   * - ``workload``
     - 30
     - 3
     - 0
     - 15,726
     - 2
   * - ``stalls``
     - 1
     - 3
     - 0
     - 1,678
     - 3
   * - ``accumulate``
     - 1
     - 3
     - 0
     - 837
     - 4
   * - ``core_reset``
     - 1
     - 4
     - 1
     - 1,179
     - 8
   * - ``mgmt_reset``
     - 0
     - 5
     - 0
     - 1,030
     - 2
   * - ``reset_sweep``
     - 126
     - 42
     - 14
     - 41,173
     - 54
   * - ``reset_both +seed=1``
     - 0
     - 3
     - 0
     - 618
     - 4
   * - ``dark``
     - 3
     - 3
     - 0
     - 1,273
     - 3
   * - ``abort``
     - 2
     - 2
     - 2
     - 1,118
     - 8
   * - ``commit_race``
     - 10
     - 20
     - 0
     - 6,290
     - 22
   * - ``core_reset +scan_window``
     - 1
     - 4
     - 1
     - 1,180
     - 9

A packet is unfinished when a core reset or the end of the run comes between
its start and its trailer.

Each copy below was written under ``build/fit_check`` and given to the script
by ``--rtl-root``. None is committed.

.. list-table:: Fit check on bad inputs
   :header-rows: 1

   * - Change in the copy
     - Run
     - Bench
     - First message of the checker
   * - the amplifier fit takes ``fit_valid`` as its ``end_valid``, so it
       sees each end 25 cycles late and the formatter reads 2 cycles after
       it
     - ``short``
     - pass
     - ``amplifier word taken 2 cycles after the lane 7 end of span 1, at
       least 8 needed``
   * - the formatter holds its amplifier word 39 cycles longer
     - ``workload``
     - fail, watchdog
     - ``amplifier word taken 12 cycles after the next span-lane end, at most
       4 allowed``
   * - the sequencer leaves its readout state when the readout starts
       instead of at the trailer, so its load state writes the table during
       the readout
     - ``commit_race``
     - fail
     - ``span table changed while the readout is in state 1: count 1 to 2,
       bins changed``

The same change of the sequencer gave no ``FIT FAIL`` in ``short`` and
``config``, whose benches failed, because no commit comes between the two
loads there and the table is written with its own values. The script failed on a copy of the checker whose
packet starts were tied to 0 (``the bench took 3 whole packets and the fit
check judged none``) and on a checker file of another name (``no result line
is known for this checker``). Both links are asserted only on the bench's
cases, and in the RTL.

Not checked
-----------

The check runs on the RTL only. The beats in flight at a core reset (4 in the
``core_reset`` run) and the beats taken in a scan window (154) are not judged.
Only one scan window is run, with no readout request in it. The reference
rails are checked against the scale at the lane's ports, not against the
configuration packets, which the bench's result packets cover. The sign-off
command's mutant draw runs only the bench, so it cannot see this check, and
the profile enable's mutant stays a survivor there.
