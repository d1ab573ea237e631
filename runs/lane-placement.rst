Lane placement
==============

lane-place-1 and lane-place-2
-----------------------------

The first placements at three taps met 941 ps with +12.3 ps, then missed by
12.3 ps on a later netlist, on one FIR endpoint (``u_fir.tap_double`` to the
imaginary sum). A trial on the same RTL showed that letting placement size the
scan flops, and keeping the HB delay cells out of the placer's reach for hold
repair, took that netlist from -44 ps to +1 ps. Both went into the flow. A
register column of 16 um between the SRAM pairs, tried once against 12 um,
made timing and congestion worse, so the column stays at 12 um.

lane-place-3
------------

At four taps the synthesized lane showed its 20 worst paths, -56 to -125 ps
with ideal clocks, all starting at the ``rst_sync_n`` port, which fanned out
straight to about 200 registers and 20 clock-gate enables. The reset is now
registered at the lane's port like every other input (commit b8f1b20), and the
place stage repairs setup after placement (commit 66329a3). The lane then
placed with +32.9 ps and no negative slack:

::

  worst slack max 32.9
  tns max 0.0
  worst slack min -9.9
  Design area 5974 um^2 55% utilization.

The hold misses are port inputs with a 0 ps minimum delay against the 8 ps
uncertainty. They are left to hold repair after the clock tree, which has not
been run. The router's estimate shows no overflow, with 120% of capacity at
its tightest spot over the SRAM edges beside the register columns and 3.2% of
the die above capacity. The placed netlist with its two stitched chains of
1,392 flops was proved equivalent to the RTL.
