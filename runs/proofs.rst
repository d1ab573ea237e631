Proofs of the mutant survivors
==============================

Six survivors of the last mutant draws, five at the top and one in the lane,
had been answered by reasoning or by proofs run by hand in a scratch copy,
because no run at the ports reaches them. Each now has a committed proof in
``proofs/`` that ``make proofs`` runs, except the result FIFO's flush-done
term, whose proof fails and stays as a listed miss.

Method
------

``proofs/mutate.py`` writes the survivor's mutation into a renamed copy of its
module in ``build/proofs``, after checking that the line holds the expected
text, so the proofs always read the repository's RTL. A miter drives the RTL
and the copy with the same inputs from a power-on reset and compares what the
next unit reads. Where a survivor holds only because of another unit's
behaviour, that behaviour is a separate proof on the unmodified RTL. The clock
gates run on a latch model of the kit's cell (``proofs/clock_gate_cell.sv``),
with the design's clocks free. Out-of-range part selects, which give x,
become free values.

Every proof runs on abc pdr with z3 for its traces, except the amplifier fit,
where pdr had not finished after 10 minutes and k-induction on smtbmc z3 at
depth 16 closes with equality of the unit's registers before the finish as
helper assertions. No proof covers a 64-bit sum. ``make proofs`` runs the nine
proofs three at a time, each under its own time-out (15 minutes, 25 for the
readout spacing) and a 30-minute limit around it, and fails on any result but
a pass.

Results
-------

Run proofs-1 is ``make -f proofs/proofs.mk proofs`` on the frozen RTL of
commit 934dc9e, on a machine shared with other runs at a load of about 13. It
passed all nine in 16.2 minutes, of which the readout spacing took 11.9.

.. list-table:: Run proofs-1
   :header-rows: 1

   * - Proof
     - Shows
     - Engine
     - Result
     - Seconds
   * - ``readout_idle``
     - the readout with ``lpm_readout.sv:103`` mutated has every output of
       the RTL
     - abc pdr
     - pass
     - 100
   * - ``term_carry_save``
     - the Manakov term with ``lpm_csa_tree.sv:51`` mutated keeps
       ``term[31:16]``, for every rail and power scale
     - abc pdr
     - pass
     - 1
   * - ``tilt_finish``
     - the amplifier fit with ``lpm_amp_fit.sv:151`` mutated has the RTL's
       gain and tilt from 8 cycles after a lane 7 end to 5 cycles after the
       next end
     - smtbmc z3, k-induction
     - pass
     - 340
   * - ``readout_receive``
     - the readout with ``lpm_readout.sv:192`` mutated has every output of
       the RTL, and its codes whenever they are valid
     - abc pdr
     - pass
     - 233
   * - ``scale_gate``
     - the ingest unit with ``lpm_ingest.sv:31`` mutated makes the RTL's
       buffer writes when no beat comes before a ``ctl_load``
     - abc pdr
     - pass
     - 288
   * - ``profile_latency``
     - a lane's ``prof_valid`` comes only 3 cycles after ``prof_req``, with
       no lane reset between
     - abc pdr
     - pass
     - 0
   * - ``reset_length``
     - the reset bridge holds its internal reset low for at least 4 cycles
     - abc pdr
     - pass
     - 0
   * - ``load_order``
     - the top sends a lane no beat from a core reset until the cycle after
       a ``ctl_load``
     - abc pdr
     - pass
     - 26
   * - ``readout_spacing``
     - the ends of two span-lanes are at least 27 cycles apart
     - abc pdr
     - pass
     - 711

.. list-table:: Survivors before and after
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - ``lpm_readout.sv:103``
     - induction by hand
     - ``readout_idle``
   * - ``lpm_csa_tree.sv:51``
     - miter by hand
     - ``term_carry_save``
   * - ``lpm_amp_fit.sv:151``
     - reasoning only
     - ``tilt_finish`` and ``readout_spacing``, with their two links
       asserted in every run of the fit check
   * - ``lpm_top.sv:136``
     - reasoning and random resets
     - ``flush_done`` fails, see below
   * - ``lpm_readout.sv:192``
     - reasoning only
     - ``readout_receive``, ``reset_length`` and ``profile_latency``
   * - ``lpm_ingest.sv:31``
     - reasoning only
     - ``scale_gate`` and ``load_order``

Assumptions
-----------

Every miter starts from a power-on reset, and later resets come at any time,
at least 4 cycles long where the table below says so. Registers without reset
power up unknown, and the two copies of a miter get separate values for them,
so the readout and ingest miters compare only once the power-on reset has
refilled those registers (8 cycles). The amplifier fit's miter instead gives
both copies the same power-up values, because the fit keeps its sums for a
whole span. Scan is off (``scan_en`` and ``test_mode`` 0) in every proof.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Used by
     - Backed by
   * - a core reset lasts at least 4 cycles
     - ``readout_receive``, ``scale_gate``, ``load_order``
     - ``reset_length``, from the specification's 4 cycles at the pin
   * - a lane's word returns 3 cycles after its request, and a lane reset
       on the way drops it
     - ``readout_receive``
     - ``profile_latency``
   * - no beat reaches a lane between its reset and the cycle after a
       ``ctl_load``, except in the first cycle of a reset, which the lane
       drops
     - ``scale_gate``
     - ``load_order``
   * - the span table holds still while the readout is not idle
     - ``readout_spacing``
     - asserted in every run of the fit check (run fit-1), not proved
   * - the formatter takes the amplifier word at least 8 cycles after the
       last lane 7 end of a span other than 0, and at most 4 cycles after
       the first end that follows it
     - ``tilt_finish``
     - asserted in every run of the fit check (run fit-1), not proved

Failures on bad input
---------------------

``make -f proofs/proofs.mk proofs-observable`` runs each proof again on a
different edit that a run can observe, and passes only if every proof rejects
its edit. Run observable-1 did so for all nine in 3.9 minutes. The first lines
of each counterexample:

.. list-table:: Run observable-1
   :header-rows: 1

   * - Proof
     - Edit
     - Counterexample
   * - ``readout_idle``
     - ``issue_lane`` set to 1 in IDLE (line 105)
     - ``readout_idle.sv:93`` fails at step 8, where the first request goes
       to lane 1 instead of lane 0
   * - ``term_carry_save``
     - the same stuck bit at position 20
     - ``term_carry_save.sv:60`` fails for rail 0x6a61 and power scale
       0x3baa, ``term[31:16]`` 0x18cb against 0x18bb
   * - ``tilt_finish``
     - finish after lane 6 instead of lane 7
     - ``tilt_finish.sv:124`` and ``:125`` fail in the base case, tilt 0x000e
       against 0 and gain 1 against 0
   * - ``readout_receive``
     - ``receive_span`` set to 8 when a readout starts (line 197)
     - ``readout_receive.sv:122`` fails at step 24, on the first valid code
   * - ``scale_gate``
     - the scale loads 2048 instead of ``coef_scale`` (line 40)
     - ``scale_gate.sv:103`` fails at step 15, on the first written
       reference word
   * - ``profile_latency``
     - ``prof_valid`` from the request's SRAM cycle, a cycle early (line 104)
     - ``profile_latency.sv:68`` fails at step 9
   * - ``reset_length``
     - the internal reset released by the far side's flush alone
     - ``reset_length.sv:54`` fails at step 5
   * - ``load_order``
     - ``tap_ready`` high whenever the distributor is out of reset (line 90)
     - ``load_order.sv:72`` fails at step 13, a beat before any ``ctl_load``
   * - ``readout_spacing``
     - a cooldown of 25 instead of 26 (line 98)
     - ``readout_spacing.sv:77`` fails at step 45

Flush-done term
---------------

``proofs/flush_done.sby`` models the whole top with the words and handshakes
around the two crossing FIFOs cut free, both clocks free, and each reset pin
falling at any time and rising after 4 cycles of its own clock. A second core
reset bridge takes the mutant's flush-done term, and the proof asserts that
its internal reset equals the top's. ``make proof-flush-done`` fails after
30 s:

.. code-block:: text

   engine_0 (abc pdr) returned FAIL
   failed assertion flush_done_check._witness_.check_66342 at flush_done.sv:105.7-105.49 step 19
   DONE (FAIL, rc=2)

The two flush-done terms are not equal. Each management side holds its
acknowledge until it reads the far pointer as zero, and in the traces that
were read the two FIFOs' management sides power up with acknowledges and
pointers that clear at different times. The core sides of the two FIFOs then
end their handshakes some cycles apart, and the mutant releases the core as
soon as the configuration FIFO's side has ended. Variants of the model with
only core resets after power-on, with only management resets, and with both
pins held for 16 cycles of each clock at power-on also failed, and the trace
of the last showed the same cause. The core then runs while the result FIFO's
write side is still blocked, which keeps any word out of that FIFO. The
specification bounds the release time without fixing it, so a run checked
against it cannot fail on the earlier release, and whether the early release
changes anything else at the ports was not settled. The clocks in the traces
run at ratios other than 941 ps to 2.5 ns, and the synchronizers are modelled
as two plain registers without metastable settling.

Flush-done term at the ports
----------------------------

Two further models ask whether the mutant's early release changes anything
at the ports. ``proofs/flush_done_ports.sby`` runs the whole top with the
mutant's term written into the core reset bridge by a Yosys ``connect`` command
(the bridge's ``flush_done`` input is reconnected to the configuration FIFO's
term alone), with the reset pins held for at least 4 cycles of their clocks
as before, and with the clocks no longer free. The management clock must rise
at least once in every 3 core edges and the core clock at least once between
two management edges, the nearest bound to 941 ps against 2.5 ns that the
model can state. ``proofs/flush_done_quiet.sby`` runs the top on one clock with
the internal core reset and every signal that the two FIFOs give the core cut
free, and asks that the formatter and the result drop unit stay idle for 32
cycles after any internal core reset of 4 cycles or more. Both run under
``make proof-flush-done-ports``, a separate listed target. Run flush-ports-1
ran each task alone with ``sby``, up to four at a time on a shared machine,
each under the file's 15-minute time-out.

.. list-table:: Run flush-ports-1
   :header-rows: 1

   * - Task
     - Property
     - Result
   * - ``flush_done_ports`` ``overlap_original``
     - the original design never ends the core's internal reset while the
       management reset pin is low
     - FAIL at step 19 in 25 s, as its file expects
   * - ``flush_done_ports`` ``window_observable``
     - under the mutant, after a core reset alone the result FIFO's write
       side has finished its flush when the core's internal reset ends
     - FAIL at step 57 in 50 s, as its file expects, so the mutant's release
       comes before that flush ends even without a management reset
   * - ``flush_done_ports`` ``window``
     - the same flush ends within 24 core edges of the release
     - no answer: abc pdr had reached frame 55 at the 15-minute time-out
   * - ``flush_done_ports`` ``tap``
     - under the mutant, ``tap_ready`` stays low until the result FIFO's
       write side has finished its flush after the core's release
     - no answer: abc pdr had reached frame 27 at the 15-minute time-out
   * - ``flush_done_quiet`` ``proof``
     - the formatter offers no word and the result drop unit holds no packet
       for 32 cycles after an internal core reset
     - PASS in 827 s, close to the 15-minute time-out
   * - ``flush_done_quiet`` ``observable``
     - the same with the readout's start cut free
     - abc pdr returned FAIL at frame 11 in 31 s, but the trace converter
       stopped with an internal assertion, so the task ended as an error and
       its rejection of the edit has no trace

The traces show how the early release arises. After a core reset the
configuration FIFO's core side can finish its flush several core edges
before the result FIFO's write side, whose own request still waits for the
management side's acknowledge and pointer. The mutant ends the core's
internal reset at that point. In traces of earlier runs of the port model
with free clocks, a management reset that begins near the end of the core
reset sends its request to the core only after the configuration FIFO's side
has finished, and the mutant then keeps the core running for as
long as the management pin is held low, while the original holds the core in
reset until the management flush ends.

The original design does the same in a narrower range of timings. In the
``overlap_original`` trace both pins fall together at power-on, the core pin
rises after 4 core cycles, and the original ends the core's internal reset
while the management pin is still low, because the management side's
request has not yet crossed. The specification says that when the two resets
overlap each domain's internal reset waits for both flushes, and the
original does not keep that rule when one reset begins or ends within a few
cycles of the other, in the same way as the configuration words taken in the
first cycles of a core reset. A port check of that rule would fail on the
original, so the early release under the mutant is not shown to break a
stated port rule. It widens the range of timings in which a management reset
is handled as a management reset alone.

Whether the mutant's core, running during the window, can change a result
word, a configuration packet or a port handshake was not settled. A bound on
the window after a core reset alone, with a quiet result path for longer than
that bound, would show that the result path is idle until the result FIFO's
write side has finished, since the rest of the core reads nothing from that
FIFO. The quiet proof passed for 32 cycles, but the window's bound of 24
edges ended without an answer, so the link between them is missing. An
earlier run of the quiet model at 64 cycles timed out, and the traces of
earlier port-model runs with free clocks were used only to choose the clock
bounds above. The ``tap`` task asks
whether ``tap_ready`` can rise inside the window. A bounded search on the
same model found such a trace at frame 43, but its trace converter failed as
well, so that result is not counted. The cases in which a management reset
keeps the window open are not bounded at all, and there the mutant's core
runs an accumulation during the management reset, as the specification
allows for a management reset alone.

Not checked
-----------

The amplifier fit's proof covers the fit alone. The two links above are
assertions of the fit check, recorded in SRAM check of the tap latency and
the test-mode block, which holds them in every run of the bench and rejects a
copy of the RTL that breaks either. They are not proved for every input. In every run the next
span-lane end came at least 39 cycles after a lane 7 end, 12 cycles after the
formatter's read, so the bound of 4 cycles after a later end is judged at
every read but never reached by the bench's cases.
Scan mode, metastable settling in the synchronizers and the netlists are
outside every proof.
