Mutant survivors
================

The sign-off command's mutant check passes at both levels. The last draws
(``signoff run ... --only mutants,coverage -j 6``) left the survivors below.
Each was answered with a better test where a test at the ports could reach
it. Those that remain are listed with the reason no port-visible test kills
them. The proofs named here were run by hand with Yosys's ``sat`` in a
scratch copy, and are not part of the project's checks. After the readout's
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
     - remains: ``issue_lane`` is 0 whenever the readout is idle, proved by
       induction, so the lost assignment changes nothing
   * - ``lpm_csa_tree.sv:51``, bit 1 of a carry-save row in lane 2's
       nonlinear term
     - remains: the bit reaches only ``term[15:0]``, which the unit drops. A
       miter over all inputs proves ``term[31:16]`` unchanged.
   * - ``lpm_amp_fit.sv:151``, the tilt's finish after lane 3 instead of 7
     - remains: lane 7's result overwrites the early one 8 cycles after its
       end, 19 cycles before the formatter reads it, and the next early
       finish is at least 108 cycles later. Reasoning only.
   * - ``lpm_top.sv:136``, the result FIFO's flush-done stuck at 1 in the
       core reset bridge
     - remains: both FIFOs' core-side handshakes are the same circuit on the
       same clocks, so the two flush-done terms are equal. Random resets at
       management periods of 2.5, 5 and 10 ns never told them apart. A formal
       run did, but only for one-cycle side resets that the synchronizer
       cannot produce.
   * - ``lpm_readout.sv:192``, the reset value of ``receive_span``
     - remains: the value matters only before the first readout starts, and
       no profile word can return before that. Reasoning only.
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
     - remains: it changes the table only between a reset and the first
       ``ctl_load``, and the top always loads the lanes before a beat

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
