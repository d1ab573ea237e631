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

Overlapping resets on the patched top
-------------------------------------

``proofs/overlap_rule.sby`` states the rule of the Barrhead-LPM interface,
section Resets, subsections Flush handshake and Overlapping resets, for both
domains and proves it on the top of the reset bridge ECO, read from the
patched copy of the RTL that ``make eco1-rtl`` writes. Tasks whose name ends
in ``original`` read the release 1.0 RTL instead. The pins and clocks are
those of the flush-done port model. Each pin is a register on its own clock,
held low for at least 4 of its cycles, the management clock rises at least
once in every 3 core edges, and the core clock at least once between two
management edges. The monitors run on the model's step, the global clock of
the two-clock model, so that they see every change of either domain in the
step it happens. The first 3 edges of each clock after power-on are not
judged.

Most tasks read every block but the two reset bridges and the two crossing
FIFOs, with their flush logic and synchronizers, as a black box, and
``cutpoint`` frees the outputs of each black box. These are the eight lanes,
the sequencer, the readout, both fits, the decoder, the distributor, the
formatter, the result drop unit, the configuration ingress and the result
egress. A free output can do all that its block can and more, so a pass on
the cut model holds for the whole top, and only a failure has to be read
against the block. The ``write_stuck`` task keeps every block but the lanes
and the decoder, and ``survivor_tap`` keeps the distributor and the sequencer.

.. list-table:: The rule in the model's terms
   :header-rows: 1

   * - Term
     - Model
   * - overlapping pair
     - both pins low in the same step; a pin changes only on an edge of its
       own clock, so this is the second pin falling before the first pin
       rises, and a fall and a rise in the same step, the window's edge at
       0 ns, is not an overlap
   * - one reset of both domains (``CHECK_OVERLAP_CORE``,
       ``CHECK_OVERLAP_MGMT``)
     - a domain's internal reset that ends a reset holding an overlap ends
       only after the other pin has been high in a later step and both of the
       other domain's flush requests have fallen after that; the overlap
       counts once the domain's own pin has been low for 2 edges of its
       clock, and a release in the edge after the domain's pin falls ends
       the previous reset and is judged against that reset's overlap
   * - a later far reset is a reset alone (``CHECK_REENTRY_CORE``,
       ``CHECK_REENTRY_MGMT``)
     - a domain's internal reset falls only while its own pin is low
   * - bounded release (``CHECK_BOUND``)
     - with both pins high since the later one rose, both internal resets are
       high after 35 core edges or after 17 management edges, where a pin
       falls again only once its domain has left the reset of its previous
       fall

Run overlap-3 is ``make proof-overlap`` on the files of this commit, with the
patched RTL from ``eco/reset_overlap.patch``, on a machine shared with other
runs at a load of about 15. Runs overlap-1 and overlap-2 ran earlier states
of the same files, overlap-1 without the four tasks with late-resolving
synchronizers, with the same result for every task, and in both
``release_bound`` also ended at the time-out. ``make proof-overlap`` ends
with an error because of ``release_bound``, which stays as a listed miss.

.. list-table:: Run overlap-3
   :header-rows: 1

   * - Task
     - Top and check
     - Result
   * - ``overlap_rule``
     - patched, the rule of both domains
     - PASS in 15 s
   * - ``overlap_rule_original``
     - release 1.0, the rule of both domains
     - FAIL at step 37 in 6 s, as expected, on the core's term
   * - ``overlap_core_original``
     - release 1.0, the core's overlap term alone
     - FAIL at step 19 in 5 s, as expected
   * - ``overlap_mgmt_original``
     - release 1.0, the management side's overlap term alone
     - PASS in 66 s, as expected
   * - ``overlap_mgmt_observable``
     - patched, with the management bridge's flush-done term held at 1
     - FAIL at step 22 in 3 s, as expected
   * - ``reentry_core_observable``
     - patched, with the core's internal reset following the configuration
       FIFO's core side, which a management flush blocks
     - FAIL at step 38 in 4 s, as expected
   * - ``reentry_mgmt_observable``
     - patched, the same for the management side
     - FAIL at step 34 in 2 s, as expected
   * - ``overlap_rule_late``
     - patched, the rule with late-resolving synchronizers
     - PASS in 34 s
   * - ``overlap_rule_late_original``
     - release 1.0, the same
     - FAIL at step 24 in 6 s, as expected
   * - ``late_exercised``
     - patched, asks that the management side's requests cross in 2 edges
     - FAIL at step 6 in 1 s, as expected
   * - ``late_without_far_seen``
     - patched, late-resolving synchronizers, with the ECO's ``far_seen``
       register taken out of both bridges
     - PASS in 27 s, as expected
   * - ``survivor_rule``
     - patched, with the flush-done survivor's term in the core bridge
     - PASS in 97 s, as expected
   * - ``write_stuck_cut``
     - patched, cut model, a FIFO write side blocked for good with both pins
       high
     - FAIL at step 62 in 116 s, as expected
   * - ``write_stuck``
     - patched, the same with the real writers, searched to 80 steps
     - PASS, no trace in 80 steps, in 961 s
   * - ``write_stuck_holds``
     - patched, that blocked state kept while both pins stay high
     - PASS by k-induction at depth 4 in 2 s
   * - ``release_bound``
     - patched, the bounded release
     - no answer at the 30-minute time-out, abc pdr at frame 35 in its
       26th pass

Release 1.0 breaks the core's term. In the trace of
``overlap_core_original`` both pins are low from power-on, the core pin rises
after 4 core edges, and the core's internal reset ends at step 19, at core
edge 10 and management edge 3, while the management pin is still low and the
management side's requests, raised at that management edge, have not
crossed. The management side's term holds on release 1.0 under these clock
bounds, where the core clock is the faster one, so that term is shown to fail
on the bridge edit of ``overlap_mgmt_observable`` instead, where the
management side ends its reset before the core's requests have dropped.

``proofs/sync_late.sv`` holds models of the two synchronizers whose first
register may take the value of the edge before, a free choice at every edge,
so that a level crosses in 2 or 3 edges and a reset releases in 4 or 5, as
the interface states. They cover every timing of the plain registers and
more. The rule holds with them, and release 1.0 fails it as before. The rule
also holds with the ``far_seen`` register taken out of both bridges, with
plain registers (a development run of 48 s) and with late-resolving ones.
The model therefore has no case in which the ECO needs that register, and the
register is neither shown necessary nor shown harmful.

The flush handshake can leave a FIFO's write side blocked for good.
In the trace of ``write_stuck_cut`` both pins are low for 16 core edges, both
rise, the core pin falls again 3 core edges later and rises after 4 more,
before the core has left its reset. The result FIFO's write-side request
drops for one core edge and rises again. The management side sees the gap,
drops its acknowledge and raises it again, while the core side takes the
earlier acknowledge as the answer to its new request, drops the request, and
writes a word when the acknowledge is seen low. The renewed acknowledge then
waits for a zero write pointer that the blocked side cannot write, and
``write_stuck_holds`` proves that nothing but a pin's fall leaves that state.
In the trace the word comes from the free output of the cut result drop unit
while the core's internal reset is still held. The real drop unit is held in
reset by that reset, and ``write_stuck`` with the real writers found no such
trace in 80 steps, which is a bounded search and not a proof. The bounded
release is therefore stated only for pins that fall again once their domain
has left the reset of their previous fall, which excludes such pulses.

The bounded release is not proved. abc pdr did not finish in 30 minutes in
any of the three runs. Development runs without the pin restriction at 35
and 40 core edges and at 17 and 20 management edges, with the restriction at
40 core and 20 management edges, with added terms on the synchronizers and
the ratio of the two edge counts in the same assertion, and with one rise of
each pin after a clean reset were all stopped after 6 to 17 minutes without
an answer, as were ABC's ``scorr``, ``int`` and ``dprove`` on the 35-edge
model.
Bounded searches for a slower release, at 30 and 33 core edges and 14
management edges, reached 71 to 77 and 46 steps in 8 minutes without a trace.
No bound was found, so no check with a bound one less was run. The figures 35
and 17 are the interface's chain of 9 management and 8 core cycles taken at
the model's slowest ratio, 3 core edges for each management cycle and one
management edge for each core cycle. The clock bounds let a management period
last from 1 to 3 core periods, so even a proof in edges of one clock could
not show the interface's 30.03 ns. At the specification's clocks 35 core
edges are 32.9 ns and 17 management edges 42.5 ns, while the interface's
30.03 ns adds 9 management and 8 core cycles at the fixed ratio of 941 ps to
2.5 ns.

On the patched top the flush-done survivor keeps the rule. ``survivor_rule``
passes with the core bridge's term reduced to the configuration FIFO's side,
so the rule as stated does not tell the survivor from the ECO. Whether its
early release is seen at a port stays undecided. ``survivor_tap``, which asks
that ``tap_ready`` stay low after the core's release until the result FIFO's
write side has finished the flush of that reset, with the distributor and
the sequencer kept, had no answer at its 30-minute time-out (abc pdr at frame
42) in a development run of the same check, cut and clocks. A check that
``tap_ready`` stays low until both internal resets of one reset of both
domains have ended, run on the survivor and on the ECO, was stopped after
about 12 minutes each without an answer and was not kept. The survivor's
question took about 66 minutes of machine time in all. ``survivor_tap`` is in
the file but not in ``make proof-overlap``.

The rule's checks name the other domain's requests, not its acknowledges, and
no port of the table Ports in one reset of both domains is checked. The
synchronizers of the plain tasks resolve in 2 and 4 edges only, and metastable
values other than a late edge are outside the model. The clock bounds allow
ratios other than 941 ps to 2.5 ns.

Result FIFO reads during the management reset
---------------------------------------------

The management domain's internal reset ends only in the cycle after both of
its FIFO sides have ended their flushes. The two handshakes cross through
synchronizers of their own, so with a late synchronizer the result FIFO's
read side can end its flush before the configuration FIFO's write side. In
release 1.1 the result egress took its FIFO ready from its output register
alone, so it could pop a word in that gap, and the reset then threw the word
away. The egress's reset patch (``eco/egress_reset.patch``) holds the ready
in the internal reset.

``CHECK_RESULT_READ`` in ``proofs/overlap_rule.sv`` asserts at every
management edge after the first two that the result FIFO was not read
(``res_rd_valid`` and ``res_rd_ready`` of the step before) while
``mgmt_rst_n`` was low. Both tasks use the late-resolving synchronizers and
keep the result egress, the reset bridges and both FIFOs as real logic.
``result_read_mended`` reads the RTL with the patch and leaves the result
drop unit as a free black box, so any word that the core side could write is
covered. ``result_read_patched`` reads release 1.1's RTL and also keeps the
formatter and the drop unit, so that only the core's own words are written.

.. list-table:: Result FIFO reads, run on commit a51eeae
   :header-rows: 1

   * - Task
     - RTL
     - Expected
     - Result
     - Time
   * - ``result_read_mended``
     - release 1.1 with the egress's reset patch
     - pass
     - pass (abc pdr)
     - 1 s
   * - ``result_read_patched``
     - release 1.1
     - fail
     - fail at step 102
     - 166 s

The mended task passes at once, because the read needs ``mgmt_rst_n``
itself, so the proof adds nothing beyond the patch's own logic. It is kept
so that a later change to the egress or the FIFO is checked. The failing
trace applies short resets of both domains from power-on, and the core's
internal reset ends at step 61. The management pin falls again at steps 58,
77 and 97. While the reset that fell at step 77 holds the management side,
the formatter offers a result word, which is written into the result FIFO at
about step 90. At step 99 the result FIFO's read side has
ended its flush while the configuration FIFO's write side is still blocked,
so ``mgmt_rst_n`` is low, and the egress pops the word at the management edge
of step 102. The bench's test of the same case is ``make check-r2-egress``.

Repeated resets and the flush handshake
---------------------------------------

A search for words read from a FIFO slot after the write side's flush had
cleared it, run in scratch files that are not kept (the bridges, both FIFOs
and the result egress real, late synchronizers, the other blocks cut, the
writers quiet and the decoder not ready in their domain's reset), failed with
abc bmc3 on release 1.3's RTL at step 101 and on the frozen RTL at step 79. In
the shorter trace the core pin rises, falls again 5 core cycles later while
the management side's acknowledge of the earlier flush is still high, and
rises after 4 low cycles. The core's new request was taken as acknowledged by
that old acknowledge, and the core left its reset before the management side
had seen the new request.

``CHECK_FLUSH_ANSWER`` in ``proofs/overlap_rule.sv`` states the interface's
rule at the handshake: at each release of a domain's internal reset, the far
side's acknowledge of each of the domain's requests and the far side's view
of that request are low. The tasks start clean (both pins low for the first 16
core edges, since a power-on state can hold a handshake that no reset began),
use the late-resolving synchronizers and keep the bridges and both FIFOs as
real logic. ``CORE_ALONE`` holds the management pin high after the clean
start, so that only the core pin moves. ``overlap_rule_mended`` checks the
rule for overlapping resets on the mended RTL.

.. list-table:: Flush handshake tasks, run on commit 574f193
   :header-rows: 1

   * - Task
     - RTL
     - Expected
     - Result
     - Time
   * - ``flush_answer_release``
     - release 1.4
     - fail
     - fail at step 68 (abc pdr)
     - 115 s
   * - ``flush_answer_core_release``
     - release 1.4, the core pin alone
     - fail
     - fail at step 77
     - 438 s
   * - ``flush_answer``
     - release 1.5 (with the flush handshake's patch)
     - pass
     - no answer at the 30-minute time-out, abc pdr at frame 51
     - 1,801 s
   * - ``overlap_rule_mended``
     - release 1.5
     - pass
     - pass
     - 45 s
   * - ``result_read_mended``
     - release 1.5
     - pass
     - pass
     - 2 s

In the trace of ``flush_answer_core_release`` the core pin rises after the
clean start, falls again about 4 core cycles later, and falls a third time
after a short high. The core's request of the second reset rises while the
management side's acknowledge of the first is still seen high, is taken as
acknowledged, and drops once the core's synchronizer releases. The core's
internal reset ends at step 77 with the management side's acknowledge and its
view of the core's request both still high.

``flush_answer`` on the mended RTL is the open item: abc pdr gave no answer in
30 minutes, as with ``release_bound``, so ``make proof-overlap`` ends with an
error on it too, and the rule is not proved on release 1.5. The same check on
the same files with a time-out of 3 hours, run by hand outside the make
target, also ended without an answer, abc pdr having solved every output up
to frame 57 before its later passes. An earlier form of
the patch, in which the request's phase followed the far acknowledge while
the request was low, failed a bounded run of the same check (abc bmc3, step
61): the far side saw the new phase before the drop of the earlier request,
because one bit of its synchronizer resolved late, and returned it with the
old acknowledge. The patch now changes the phase only on the edge that raises
the request.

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
