Mutant survivors
================

The sign-off command's mutant check passes at both levels. The last draws
(``signoff run ... --only mutants,coverage -j 6``) left the survivors below.
Each was answered with a better test where a test at the ports could reach
it. Those that remain are listed with the reason no port-visible test kills
them. The proofs named here are committed in ``proofs/`` and run by ``make
proofs``, outside the landing checks, as recorded in Proofs of the mutant
survivors. After the readout's
lane registers (commit 934dc9e) the top was drawn again: 26 of 30 and 19 of
20 were caught, and the survivors were the four of the table below that
remain, with the idle match now at line 103 and the ``receive_span`` line at 192.

.. list-table:: Top level, 26 of 30 over all modules, 19 of 20 in control logic
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``lpm_res_egress.sv:37``, ``abort_pending & ~load_abort`` stuck at 0
     - killed: the ``abort`` run holds an offered word through two core
       resets and expects the word and then the abort trailer
   * - ``lpm_readout.sv:103``, the IDLE match stuck at 0 in ``issue_lane``
     - remains, proved equivalent: a miter of the readout against the mutant
       shows every output equal from a power-on reset under any inputs and
       resets (``proofs/readout_idle.sby``, ``make proofs``, abc pdr, 100 s in
       run proofs-1). It rejects the edit that sets ``issue_lane`` to 1 in
       IDLE.
   * - ``lpm_csa_tree.sv:51``, bit 1 of a carry-save row in lane 2's
       nonlinear term
     - remains, proved equivalent: over every rail and power scale the mutant
       changes the 33-bit term, but never ``term[31:16]``, the only bits that
       the unit registers (``proofs/term_carry_save.sby``, ``make proofs``,
       abc pdr, 1 s in run proofs-1). The same edit at bit 20 is rejected.
   * - ``lpm_amp_fit.sv:151``, the tilt's finish after lane 3 instead of 7
     - remains: a miter of the amplifier fit shows gain and tilt equal from 8
       cycles after a lane 7 end until 5 cycles after the next end, under any
       inputs (``proofs/tilt_finish.sby``, ``make proofs``, k-induction on
       smtbmc z3 at depth 16, 340 s in run proofs-1). The readout keeps
       span-lane ends 27 cycles apart (``proofs/readout_spacing.sby``, 711 s
       in run proofs-1, with the span table held still during a readout,
       which the fit check asserts in every bench run). The fit check also
       asserts in every bench run that the formatter takes each amplifier
       word inside that window, at least 8 cycles after the last lane 7 end
       and at most 4 after the next end (``tb/lpm_fit_check.sv``, run fit-1
       in SRAM check of the tap latency and the test-mode block: 268 words,
       each 27 cycles after its lane 7 end). Both links are asserted on the bench's cases, not proved.
   * - ``lpm_top.sv:136``, the result FIFO's flush-done stuck at 1 in the
       core reset bridge
     - remains, not proved, and the earlier answer is wrong: the two terms are
       not always equal. A model of both crossing FIFOs and reset bridges with
       free traffic, free clocks and reset pins held for 4 cycles
       (``proofs/flush_done.sby``, ``make proof-flush-done``, a listed
       failure, recorded in Proofs of the mutant survivors) ends the mutant's
       core reset some cycles before the original's, because the two FIFOs'
       management sides power up with acknowledges and pointers that clear at
       different times. The specification bounds the release time without
       fixing it, so no run checked against it can fail on the earlier
       release. The port models of run flush-ports-1 (``make
       proof-flush-done-ports``, a listed failure) show that the original
       also ends the core reset while a management reset overlapping it is
       still held, so the specification's rule that overlapping resets wait
       for both flushes is kept by neither term, and the mutant only widens
       the timings in which it is missed. After a core reset alone the mutant
       still ends the core reset before the result FIFO's write side has
       finished its flush. Whether the early release
       changes a result or a port handshake was not settled: the result path
       is proved idle for 32 cycles after a core reset, but the proof that the
       window ends within 24 core edges ended without an answer.
   * - ``lpm_readout.sv:192``, the reset value of ``receive_span``
     - remains, proved equivalent: a miter of the readout against the mutant
       shows every output equal, and the codes whenever they are valid, which
       is when the span fit reads them (``proofs/readout_receive.sby``, ``make
       proofs``, abc pdr, 233 s in run proofs-1). It assumes resets of 4
       cycles or more (``proofs/reset_length.sby``) and lanes that return a
       word only 3 cycles after its request (``proofs/profile_latency.sby``).
   * - ``lpm_seq.sv:383``, the normalize step of the reciprocal divider
     - set aside by the command in the last draw; the exponent it stores was
       proved equal under both readings

.. list-table:: Lane, 30 of 30 over all modules, 18 of 20 in control logic
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``lpm_booth_recode.sv:28``, a +2 digit lost in the FIR
     - killed: the ``short`` run has an accumulation whose taps hold that
       digit pattern on both rails
   * - ``lpm_ingest.sv:106``, the saturated level constant off by one
     - killed: the ``short`` run has a snapshot whose bins sum to a known
       value only with exact saturated levels
   * - ``lpm_profile_port.sv:87``, ``!test_mode`` stuck at 1 in the profile
       SRAM's enable
     - remains in the command's draw, and is caught by the project's SRAM
       check. The interface requires every SRAM to be blocked in test mode,
       but a port shows no trace of an access, because the next
       accumulation's first snapshot overwrites every profile word that a
       scan window can change. The SRAM check's ``core_reset`` run with
       ``+scan_window`` reaches a read-modify-write in each lane while
       ``test_mode`` is 1. A copy of the RTL with this mutant passed the
       bench and failed that check with ``lane 0 profile enabled while
       test_mode is 1``.
   * - ``lpm_ingest.sv:31``, the reset term of the scale table's clock gate
       inverted
     - remains, proved equivalent in the block: a miter of the ingest unit
       shows its buffer writes equal when no beat arrives between a reset and
       the cycle after a ``ctl_load`` (``proofs/scale_gate.sby``, ``make
       proofs``, abc pdr, 288 s in run proofs-1), and the top keeps that order
       (``proofs/load_order.sby``, 26 s in run proofs-1). The specification
       gives no result for a lane stepped without a ``ctl_load`` after its
       reset.

The bench, coverage and mutants of both configurations ran again with
``-j 3`` after the SRAM check was added, on an unchanged list of bench runs.
The top caught 26 of 30 and 19 of 20 with the survivors above, and the lane 30
of 30 and 18 of 20 with the two lane survivors above, in 19.4 and 6.6 minutes.
The sign-off command draws its mutants against the bench alone, which may not
reach inside the design, so the SRAM check, recorded in SRAM check of the tap
latency and the test-mode block, cannot add to these figures.

Two branches of the top stay uncovered: the amplifier gain's saturation,
which needs a mean gain of 128 dB, about 190 full-scale snapshots in one
accumulation, and case defaults for state codes that are never used.

Reset bridges' ECO
------------------

At ``lpm_top_eco1`` the command draws from the patched copy of the RTL. The
first draw (run signoff-eco1-1) caught 24 of 30, below the bar: besides the
four survivors above, two mutants of the management bridge's new logic
survived, its release term stuck at 1 and ``test_mode`` inverted at the
output of its new synchronizer. The top's bench had no pair of overlapping
resets that told them from the patched design, so the configuration's copy of
the bench is patched with such pairs (``eco/reset_overlap_bench.patch``, in
the run ``reset_both``), which catch both (``runs/eco1.rst``). Run
release-bars-2 then caught 26 of 30 and 19 of 20, with the four survivors of
the frozen top's draw. The flush-done survivor stands at line 137 of the
patched copy. On the patched top it keeps the rule for overlapping resets
(``make proof-overlap``, task ``survivor_rule``), and whether its early
release shows at a port stays undecided (task ``survivor_tap`` ended at its
time-out), so it stays a listed miss.
