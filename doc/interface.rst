Barrhead-LPM interface
======================

Barrhead-LPM is seen from outside through three interfaces: the snapshot tap on
the core clock, and the configuration and result packet streams on the
management clock. This document gives every port, packet, table and number
that verification needs. Arithmetic is two's complement throughout, ``>>>`` is
an arithmetic (flooring) shift, and ``sat16(v)`` clamps ``v`` to the signed
16-bit range -32768 to 32767.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tap_valid``
     - in
     - 1
     - clk_core
     - a beat of all eight subcarriers is offered
   * - ``tap_field``
     - in
     - 320
     - clk_core
     - lane ``l`` owns ``[40*l +: 40]`` as {Y_Q, Y_I, X_Q, X_I}, 10 bits each
   * - ``tap_symbol``
     - in
     - 96
     - clk_core
     - lane ``l`` owns ``[12*l +: 12]`` as {Y_Q, Y_I, X_Q, X_I}, 3-bit index each
   * - ``tap_ready``
     - out
     - 1
     - clk_core
     - the beat is taken when ``tap_valid`` and ``tap_ready`` are both high
   * - ``clk_mgmt``
     - in
     - 1
     -
     - management clock, 2.5 ns, asynchronous to ``clk_core``
   * - ``rst_mgmt_n``
     - in
     - 1
     - async
     - management reset, active low
   * - ``cfg_valid``, ``cfg_data``, ``cfg_last``
     - in
     - 1, 32, 1
     - clk_mgmt
     - configuration packet words
   * - ``cfg_ready``
     - out
     - 1
     - clk_mgmt
     - a word is taken when ``cfg_valid`` and ``cfg_ready`` are both high
   * - ``res_valid``, ``res_data``, ``res_last``
     - out
     - 1, 32, 1
     - clk_mgmt
     - result packet words
   * - ``res_ready``
     - in
     - 1
     - clk_mgmt
     - a word is taken when ``res_valid`` and ``res_ready`` are both high
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 during scan test, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - shift
     - chains 0 to 15 run through the lanes (lane ``l`` owns chains ``2l`` and
       ``2l+1``), 16 to 19 through the top's core logic, 20 through its
       management logic

All handshakes are the usual valid/ready: the source holds its word stable and
``valid`` high until the word is taken, and ``ready`` may depend on nothing the
source does in the same cycle. ``tap_ready``, ``cfg_ready`` and ``res_valid``
each come straight from a register.

Snapshot tap
------------

A snapshot is 256 accepted beats. They need not be in consecutive cycles. The
field samples are signed 10-bit values, and each symbol index ``i`` (0 to 7)
names the 64-QAM amplitude level ``2i - 7`` on its rail.

``tap_ready`` is low while the core is in reset and until every lane holds a
free buffer pair and the sequencer admits a snapshot. After a reset it rises
12 core cycles after the core's internal reset ends, so within 30.1 ns and 13
core cycles of the later pin's rise, and later by a reload for each COMMIT that
lands meanwhile. Once the first beat of a
snapshot has been taken, ``tap_ready`` stays high until its 256th beat has
been taken, so a snapshot is never left half taken. Between snapshots
``tap_ready`` is high only while a new snapshot may start.

Admission rules:

* Within an accumulation, the next snapshot is admitted once every lane has a
  free buffer pair and the running snapshot has at most 300 cycles of stepping
  left.
* The first snapshot of an accumulation is admitted only after the previous
  accumulation's readout and fits have ended and the new configuration has
  been loaded into the lanes (see `Configuration activation`_).

Latency: a beat taken at edge T is registered at T (port register), T+1
(channel register), T+2 (lane ingest register) and T+3 (mapping register), and
written into its buffer SRAM at T+4.

Snapshot time: when a snapshot's 256 beats are taken in consecutive cycles,
its last lane writes the profile word of its last bin within
1,032 x ``bins`` + 404 cycles of its first beat (132,500 at 128 bins). The
header of the accumulation's result packet is queued within 5 cycles of that
write. It is offered on ``res_data`` within 1 core and 5 management cycles
more when no earlier word waits and ``res_ready`` is high.

Configuration packets
---------------------

A packet is a header word followed by ``length`` payload words, and its last
word carries ``cfg_last``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode
   * - 23:16
     - argument
   * - 15:0
     - length, payload words after the header

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Argument
     - Length
     - Payload word
   * - 0x01
     - COEF
     - lane, 0 to 7
     - ``STEP_TAPS``
     - tap ``t`` as {h_Q[15:0], h_I[15:0]}, ``t`` = 0 first
   * - 0x02
     - SCALE
     - 0
     - 1
     - {16'h0, coef_scale[15:0]}
   * - 0x03
     - ACQ
     - 0
     - 1
     - {16'h0, acc_count[7:0], bins[7:0]}
   * - 0x04
     - SPANS
     - span count, 1 to 16
     - span count
     - span ``s`` as {16'h0, bin count[7:0], first bin[7:0]}
   * - 0x05
     - COMMIT
     - 0
     - 0
     - none

COEF, SCALE, ACQ and SPANS write the staging set. COMMIT checks the staging set
and, if it passes, copies it into the committed set in one cycle. Only the
committed set ever reaches the datapath. The staging and committed sets both
start at the defaults below after a core reset.

.. list-table:: Configuration tables
   :header-rows: 1

   * - Item
     - Width
     - Default
   * - step taps, eight lanes of ``STEP_TAPS`` taps
     - 2 x 16 bits a tap, Q2.14
     - tap ``STEP_TAPS/2`` (rounded down) is 16384 + 0j, the others 0
   * - ``coef_scale``
     - 16, signed
     - 2048
   * - ``bins``
     - 8
     - 128
   * - ``acc_count``
     - 8
     - 1
   * - span table, 16 entries of first bin and bin count, and a span count
     - 8 + 8 a span, 5
     - one span, first bin 0, 128 bins

A packet is rejected, with the status code below, in these cases. A rejected
packet is read up to its ``cfg_last`` and ignored.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
     - Effect on the staging set
   * - 0x00
     - no error since the last result packet
     -
   * - 0x01
     - unknown opcode
     - unchanged
   * - 0x02
     - length or argument out of range for the opcode
     - unchanged
   * - 0x03
     - packet cut: ``cfg_last`` early or missing, or the packet was cut by a
       management reset
     - may hold part of the packet, and is marked broken
   * - 0x04
     - COMMIT refused: ``bins`` outside 2 to 128, or ``acc_count`` is 0
     - reloaded from the committed set
   * - 0x05
     - COMMIT refused: a span has fewer than 2 bins, or first bin plus bin
       count exceeds ``bins``
     - reloaded from the committed set
   * - 0x06
     - COMMIT refused: the staging set is broken
     - reloaded from the committed set

A payload word is written into the staging set as it arrives, so a cut packet
leaves the staging set broken. SPANS sets the staging span count when its
header is taken. A broken staging set can only be refused, and the refusal
reloads it from the committed set. A packet whose ``cfg_last`` does not arrive
with its last payload word is cut: words after the expected last are dropped
up to ``cfg_last``. A COMMIT header without ``cfg_last`` is cut in the same
way and commits nothing. A header with an unknown opcode gives 0x01, and one
with a bad length or argument 0x02, wherever its ``cfg_last`` falls. A refused
COMMIT reports the first of 0x06, 0x04 and 0x05 that applies.

The status holds the newest error code until it has been reported in a result
packet, and then clears. A packet that passes leaves it unchanged.
``commit_count`` counts successful commits, modulo 256. Both are read into the
result packet's info word in the cycle its header is formed, and a core reset
clears them. An error or a COMMIT that lands in that cycle is counted in the
next packet, so each is reported exactly once.

Configuration activation
------------------------

The committed set becomes active at the start of an accumulation, which is
after a core reset and after each accumulation's readout and fits. The
sequencer then pulses ``ctl_load`` to every lane, copies the span table, the
bin count and the accumulation count, and opens admission once the load has
taken effect. A COMMIT lands in the first cycle in which the committed set
holds the new values, within 2 management and 8 core cycles of the edge that
takes its ``cfg_last``. If a COMMIT lands after the load and before the first
beat of the accumulation has been taken, ``tap_ready`` is low from the second
clock edge after the COMMIT lands, the new set is loaded in the same way, and
admission reopens. A first beat taken before ``tap_ready`` falls, in the cycle
in which the COMMIT lands or in the cycle after it, wins: that accumulation
keeps the set it was loaded with, and the new one waits for the next
accumulation. ``cfg_ready`` is high at all times outside a reset, and
configuration packets never lower ``tap_ready`` during a snapshot.

Lane datapath
-------------

Ingest
~~~~~~

Each beat gives one word of the received buffer and one of the reference
buffer, both as {Y_Q, Y_I, X_Q, X_I} in 16 bits each:

* received rail: ``r = sign_extend(field10) << 4``
* reference rail: ``a = sat16((2i - 7) * coef_scale)``

Word ``n`` of a snapshot (``n`` = 0 to 255) goes to address ``n`` of the free
buffer pair. Pairs are used in turn, pair 0 first after reset.

Stepping
~~~~~~~~

For each bin ``k`` from 0 to ``bins - 1`` the step engine runs 258 slots of
four cycles. With ``T = STEP_TAPS`` taps ``h_t`` and the delay ``d = T/2``
(rounded down), each of the four streams (received X, received Y, reference X,
reference Y) is filtered as

``y(m) = sum over t of h_t * x(m + d - t)``, for ``m`` = 0 to 255,

with complex products, samples ``x(j)`` outside 0 to 255 taken as zero, and
each output rounded and saturated to 16 bits per rail:

``y_I = sat16((sum_t (h_I*x_I - h_Q*x_Q) + 8192) >>> 14)``,
``y_Q = sat16((sum_t (h_I*x_Q + h_Q*x_I) + 8192) >>> 14)``.

The stepped word replaces the word in its buffer, so bin ``k`` works on the
fields after ``k + 1`` steps. The result of stepping does not depend on what
the delay lines held before the bin.

Nonlinear term
~~~~~~~~~~~~~~

For each stepped reference symbol ``A = (A_x, A_y)``:

* ``P = A_xI^2 + A_xQ^2 + A_yI^2 + A_yQ^2`` (unsigned, 33 bits)
* ``Pq = min((P + 32768) >> 16, 65535)``
* ``N_pR = sat16((Pq * A_pR + 32768) >>> 16)`` for each polarization ``p`` and
  rail ``R``

Correlation
~~~~~~~~~~~

The Kerr effect rotates the field by ``exp(-j phi)`` in this DSP's convention,
so the received field differs from the reference by about ``-j phi A``, and
the correlation takes the imaginary part with the sign that makes power
positive. With ``D_p = B_p - A_p`` (17 bits a rail), ``B`` the stepped
received field:

``c = (sum over p of (N_pQ * D_pI - N_pI * D_pQ)) >>> 3``

A 40-bit accumulator sums ``c`` over symbols 0 to 255 of the bin. The sum,
sign-extended to 64 bits, is added to profile word ``k`` (modulo 2^64), or
written alone when the snapshot was tagged first of its accumulation.

Readout and fits
----------------

When the last snapshot of an accumulation has been stepped in every lane, the
readout reads each span in order, and within a span each lane 0 to 7 in order,
over the span's bins in order. With ``res_ready`` high, a span of ``n`` bins is
read out in at most 8 x (max(``n``, 27) + 12) core cycles, and each amplifier
adds at most 32, counted from the header to the trailer at the port (1,120
for the default single span of 128 bins).

Log conversion
~~~~~~~~~~~~~~

A profile word ``x`` at or below zero gives the floor code 0 and counts as
floored. Otherwise, with ``e`` the position of its leading one (0 to 62) and
``f`` the eight bits below the leading one (zero-filled when ``e`` < 8):

* ``L = 256*e + f``
* ``y = (771*L + 128) >> 8``, unsigned, in units of 1/256 dB

A profile value of 1 also gives code 0.

Span fit
~~~~~~~~

For a span of ``n`` bins and ``j`` = 0 to ``n - 1`` its bin index:

* ``Sx = n(n-1)/2``, ``Sxx = (n-1)n(2n-1)/6``, ``den = n*Sxx - Sx^2``
* ``Sy = sum of y_j``, ``Sxy = sum of j*y_j``, ``num = n*Sxy - Sx*Sy``
* ``e`` is the bit length of ``den``, and ``R = floor((2^(e+23) - 1) / den)``
* ``slope = sat16((num*R + 2^(e+18)) >>> (e+19))``, in 1/4096 dB a bin

``R`` and ``e`` depend only on the span table and are computed when it becomes
active. ``p_start`` and ``p_end`` are the codes ``y`` of the span's first and
last bins, and ``floored`` counts the span's floored bins in that lane.

Amplifier fit
~~~~~~~~~~~~~

Amplifier ``a`` (1 to span count - 1) sits between spans ``a - 1`` and ``a``.
For each lane, ``g_l = p_start(a, l) - p_end(a - 1, l)``. Then

* ``gain = sat16((sum_l g_l + 4) >>> 3)``, in 1/256 dB
* ``T = sum_l (2l - 7) * g_l``
* ``tilt = sat16((T*12483 + 32768) >>> 16)``, in 1/4096 dB a subcarrier

Result packets
--------------

One result packet leaves after each accumulation.

.. list-table:: Result packet
   :header-rows: 1

   * - Word
     - Contents
   * - header
     - {8'h80, span count[7:0], length[15:0]}, length = 17 x span count + 1
   * - info
     - {acc_number[15:0], status[7:0], commit_count[7:0]}
   * - span ``s``, lane ``l``, first word
     - {slope[15:0], s[3:0], l[3:0], floored[7:0]}
   * - span ``s``, lane ``l``, second word
     - {p_start[15:0], p_end[15:0]}
   * - amplifier ``s`` (after span ``s``'s lanes, from ``s`` = 1)
     - {gain[15:0], tilt[15:0]}
   * - trailer, with ``res_last``
     - 32'hE000_0000

``acc_number`` counts accumulations from 0 after a core reset, modulo
65,536. It advances once for every accumulation whose readout ends, also when
a management reset cuts or loses its packet. ``status`` is the last
configuration error code. ``commit_count`` can count a COMMIT that lands after
the accumulation's first beat, which applies only to the next accumulation. A
result packet cut by a core reset ends with the abort trailer 32'hE0AB_0000
and ``res_last``, unless a management reset follows before the trailer is
taken. No complete packet carries that trailer, so the host can always tell a
cut packet from a whole one.

Resets
------

``rst_core_n`` and ``rst_mgmt_n`` are asserted asynchronously and released
synchronously. Each must be held low for at least 4 cycles of its own clock,
with both clocks running. Inside, each reset is synchronized and then passed
through two more registers, so that every synchronous reset, port block and
clock-gate enable asserts and releases on a clock edge.

Core reset alone
~~~~~~~~~~~~~~~~

Every lane and top state machine clears, the configuration sets return to
their defaults, ``tap_ready`` and ``cfg_ready`` go low, and the crossing FIFOs
are flushed by the handshake below. The profile SRAM contents survive and are
overwritten by the first snapshot of the next accumulation. The management
side stays up.

``cfg_ready`` falls within 3 core and 4 management cycles of the pin's fall (5
when a synchronizer resolves late), and words taken between the pin's fall and
that fall of ``cfg_ready`` are lost. If a configuration packet is open at the
port, ``cfg_ready`` is high again a cycle later and takes the rest of that
packet up to its ``cfg_last``, which is dropped, also while the core is still
in reset. After that ``cfg_last``, or at once when no packet is open,
``cfg_ready`` stays low until the flush has ended, and it is high again within
30.1 ns of the pin's rise. A core pin that falls again after the management side has
ended its part of the flush starts a new reset, and ``cfg_ready`` falls again
within the figures above.

A result word already offered on ``res_data`` stays offered until taken. If a
result packet was cut, the abort trailer follows it. It is offered within 3
core and 6 management cycles of the pin's fall, or in the cycle after the word
already on ``res_data`` is taken, whichever is later.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

The management side clears, ``cfg_ready`` and ``res_valid`` go low, and the
FIFOs are flushed. The core side keeps running. The decoder drops a packet
that the flush cut and waits for a new header. A packet that the decoder is
still reading or dropping counts as cut, also one already rejected with 0x01,
0x02 or 0x03: the status becomes 0x03 and the staging set is marked broken.
The formatter drops the rest of a result packet that the flush cut, so the
next packet that leaves is whole. A result packet is kept whole if the
formatter had not passed on its first word when the flush request reached the
core side, at most 4 management and 3 core cycles after the pin falls. It
waits in the crossing FIFO until the management side's reset ends and then
leaves whole. An abort trailer not yet taken when a management reset begins
is dropped, and the packet that the core reset cut then ends without
``res_last``.

The frozen database and those of the kit update's ECO and the reset bridges'
ECO do not keep the rule that a kept packet leaves whole. Their result egress
can take a word from the crossing FIFO while the management side's internal
reset is still asserted, and the packet's header is then lost. The
re-implemented top (``lpm_top_r2``) keeps the rule from release 1.3 on.

Flush handshake
~~~~~~~~~~~~~~~

The side that is reset blocks its port, holds its FIFO pointer and raises a
flush request in the first cycle after its synchronizer asserts, whatever state
an earlier handshake is in. The far side blocks its own port, clears its
pointer and acknowledges, also while it is in reset itself. The requesting side
then clears its pointer, drops the request once its synchronizer has released,
and unblocks when the acknowledge has dropped. A pointer and the request are
therefore never seen in the wrong order.

Each request carries a phase, and the acknowledge carries the phase of the
request that it answers, each in a bit of the flush synchronizer beside the
request and the acknowledge. A request takes phase 0, or, when the far
acknowledge of the side's last request is still seen high as it rises, the
other phase than that acknowledge's. Only an acknowledge of the request's own
phase answers it. A request raised again before the far acknowledge of the
last one has dropped is therefore never answered by that acknowledge, and one
whose drop the far side never saw is answered when the far side has seen its
new phase.

Each domain's internal reset ends in the cycle after both of its FIFO sides
have finished their flushes, with no request or acknowledge of either side
still raised, and with the other domain's reset pin seen high for two cycles
of the domain's own clock. For the core
these are the configuration FIFO's read side and the result FIFO's write side,
for the management side the configuration FIFO's write side and the result
FIFO's read side. No port of a domain therefore moves a word while any FIFO
side of that domain is flushing, except on the edge that closes the port,
where a word offered in the first cycle of the domain's own reset is still
taken. A configuration word taken there is lost.

The frozen database, those of the kit update's ECO and the reset bridges' ECO,
and the re-implemented top (``lpm_top_r2``) of releases 1.2 to 1.4 carry no
phase. A side of theirs that is reset again while the far acknowledge of its
last request is still seen high takes that acknowledge as the answer to its
new request, and can end its domain's internal reset while the far side is
still answering that request. The re-implemented top keeps the rule above from
release 1.5 on.

A synchronizer passes a level in 2 or 3 edges of its clock after the change
(3 when its first register resolves late), and the reset synchronizer releases
in 4 or 5. The longest release follows a management pin that rises last after
a reset of the minimum length. The acknowledge of the management side's request
is back at most 4 management and 4 core cycles after that pin rises, which is
later than the synchronizer's release, and the request drops a management
cycle later. The core side sees the drop and drops its acknowledge within 4
core cycles, and the management side sees that and ends its reset within 4
management cycles. Both internal resets therefore end at most 9 management
cycles plus 8 core cycles (30.03 ns at the specification's clocks, taken as
30.1 ns below) after the later reset pin rises. When the management pin rises
last, the core's reset ends first, up to 10 core cycles before the management
side's.

The other pin is seen through a reset synchronizer of the domain's own clock
and one more register. The view goes low on the 2nd or 3rd edge after the pin
falls. It goes high on the 4th or 5th edge after the pin rises, and a release
needs it high on two successive edges, so after the other pin rises the
domain's internal reset ends on the 6th edge at the earliest and its port
opens on the 7th. A reset of the minimum length on the far side raises its
flush request at most 4 of its cycles after its pin falls, and the request
crosses in at most 3 edges of the near clock. The request therefore always
arrives before the view of the pin has been high for two edges, with at least
one near cycle to spare.

Overlapping resets
~~~~~~~~~~~~~~~~~~

The pins are asynchronous to each other, so a pair of resets is classed by
when the second pin falls, measured from the rise of the first.

.. list-table:: Reset pairs
   :header-rows: 1

   * - Pair
     - Second pin falls
     - Outcome
   * - overlapping
     - before the first pin rises
     - one reset of both domains
   * - window
     - 0 to 30.1 ns after the first pin rises
     - either of the other two outcomes, whole
   * - separate
     - more than 30.1 ns after the first pin rises
     - a reset of the first domain alone, then one of the second alone

The window is the release bound above. A domain whose reset has ended stays
out of reset when the other pin falls later, so a pair whose second pin falls
after the first domain has left its reset is always two resets alone. A domain
that sees the other pin low before it leaves its reset stays in reset until
that pin has risen and both flushes have ended, so the pair is one reset of
both. Both domains always take the same outcome.

In one reset of both domains, each side behaves as for a reset of the other
domain alone until its own pin falls and its port closes, on the 3rd or 4th
edge of its own clock after the pin falls. A word offered before then can
still be taken on that edge. From then on each port stays closed until the
internal reset of its own domain ends:

.. list-table:: Ports in one reset of both domains
   :header-rows: 1

   * - Port
     - Until its domain's internal reset ends
     - After
   * - ``tap_ready``
     - low
     - rises as `Snapshot tap`_ gives for the end of a reset
   * - ``cfg_ready``
     - low
     - high in the first cycle after the management side's reset ends
   * - ``res_valid``
     - low
     - low until the first result packet of the new accumulation
   * - result stream
     - no word of a packet that the reset cut, and no abort trailer, leaves
       after the management port closes
     - the first packet is whole, with ``acc_number`` 0 and status 0x00

Both internal resets end after the later pin rises and within 30.1 ns of it.
The configuration sets are then at their defaults and the staging set is not
broken, so a COMMIT as the first packet passes. A configuration packet that
the reset cut is lost, and the first word taken after ``cfg_ready`` rises is
read as a header.

With ``test_mode`` high every reset synchronizer reads inactive, so neither
pin resets either domain during shift.

Release 1.0 does not keep this rule. Its core side can end its reset while a
management reset that fell in the same cycle is still held, and it then sees
that reset as a management reset alone.

Port closing
~~~~~~~~~~~~

Configuration words that a core reset loses before ``cfg_ready`` falls (see
`Core reset alone`_) are lost without a status, whole packets among them.
The part of a result packet still in the crossing FIFO at a management reset
is lost, and the host receives that packet without ``res_last`` or an abort
trailer.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - west
     - core clock
   * - ``rst_sync_n``
     - in
     - 1
     - west
     - synchronous reset from the top, active low
   * - ``ing_valid``
     - in
     - 1
     - west
     - ingest beat
   * - ``ing_field``
     - in
     - 40
     - west
     - {Y_Q, Y_I, X_Q, X_I}
   * - ``ing_symbol``
     - in
     - 12
     - west
     - {Y_Q, Y_I, X_Q, X_I}
   * - ``ing_release``
     - out
     - 1
     - west
     - one-cycle pulse in the cycle after the pair's last write-back, about
       14 cycles before ``ctl_done``: the pair is free
   * - ``coef_taps``
     - in
     - 32 x STEP_TAPS
     - east
     - tap ``t`` at ``[32t +: 32]`` as {h_Q, h_I}
   * - ``coef_scale``
     - in
     - 16
     - east
     - reference level scale
   * - ``ctl_load``
     - in
     - 1
     - east
     - loads ``coef_taps``, ``coef_scale`` and ``ctl_bins`` into the active set
       in its own cycle. The reference level table follows a cycle later, so
       the first beat reaches the lane at least one cycle after ``ctl_load``.
   * - ``ctl_first``
     - in
     - 1
     - east
     - sampled with each snapshot's first ``ing_valid`` beat: the snapshot
       writes its profile words alone
   * - ``ctl_hold``
     - in
     - 1
     - east
     - registered: from the next cycle, no new snapshot starts stepping
   * - ``ctl_bins``
     - in
     - 8
     - east
     - bin count, 1 to 128 (other values are clamped into that range)
   * - ``ctl_busy``
     - out
     - 1
     - east
     - a snapshot is being stepped, from its first slot until the cycle after
       the ``ctl_done`` of the last snapshot in flight
   * - ``ctl_done``
     - out
     - 1
     - east
     - one-cycle pulse: a snapshot's last profile word has been written
   * - ``prof_req``, ``prof_addr``
     - in
     - 1, 7
     - east
     - profile read request
   * - ``prof_valid``, ``prof_data``
     - out
     - 1, 64
     - east
     - profile read data, a fixed 3 cycles after the request at the lane's
       input
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable, and test mode, which blocks every SRAM during scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - south
     - the lane's two scan chains

Every lane input and output is registered inside the lane, except
``scan_en`` and ``test_mode``, which are static in each mode. The registered
``rst_sync_n`` releases the lane one cycle after the top's core logic. The active set loads only on ``ctl_load``, which the
top pulses between accumulations.

A full buffer pair starts stepping once the previous snapshot's last slot has
been issued, so the last write-back and profile update of one snapshot overlap
the first cycles of the next. Starts align to the four-cycle slot phase, which
costs up to 3 cycles. The profile read-modify-write holds ``u_profile`` for 5
cycles a bin, and a ``prof_req`` whose SRAM cycle (the cycle after the request
reaches the lane input) falls in that window is dropped.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``prof_req`` while the correlator's read-modify-write uses the profile
       SRAM
     - the read-modify-write has the SRAM, and the request is dropped with no
       ``prof_valid``. The top requests only while every lane is held and not
       busy, so this never happens in the block.
   * - a configuration packet during an accumulation, a readout or a snapshot
     - the packet writes the staging set, and a COMMIT the committed set, at
       once. Neither touches the active set, which changes only between
       accumulations.
   * - COMMIT in the cycle that an accumulation's first beat is taken, or in
       the cycle before
     - the beat wins, and the commit waits for the next accumulation
   * - a snapshot's beats and a buffer pair being stepped
     - never meet: ingest writes only a free pair, by credit
   * - ``ctl_load`` while a snapshot is being stepped
     - never produced by the top; the active set would change at once
   * - core reset during a configuration or result packet
     - see `Core reset alone`_
   * - management reset during a configuration or result packet
     - see `Management reset alone`_
