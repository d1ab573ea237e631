Top placement
=============

top-place-1
-----------

With the lanes fixed as hard macros from their placed abstract, the top
missed clk_core by 96.6 ps. The worst path ran from ``u_lane6/prof_data`` to
``u_readout.word`` over about 250 um of weakly buffered wire. A trial
``repair_timing -setup`` on that database met timing with +79.8 ps, so setup
repair joined the place stage of both levels.

top-place-2
-----------

With repair, the worst path became the core reset, from the reset bridge in
the east column to the beat counter of the tap strip 350 um away, ending in
fractional-drive gates that drove the long wire at 400 ps of slew:

::

  u_rst_core.u_sync.hold_stage[1] ... _36202_/Y (OAI22xp33_ASAP7_75t_R)
  u_dist.beat_count[6]$_DFFE_PP_/D      -307.4   slack (VIOLATED)

The strip now takes its own registered copy of the core reset, and only
``tap_ready`` keeps the direct reset, so the port still closes at the third
clock edge of a core reset (commit 0b1824f).

top-place-3
-----------

The next crossing then showed: ``u_dist.snapshot_start`` in the strip drove
about 600 ps of buffered wire into the sequencer's state logic in the east,
with 20 endpoints below -300 ps and a TNS of -6,756 ps. Every control signal
between the strip and the east column (snapshot start and end, lane releases,
admission, first admission and COMMIT) is now registered where it arrives, one
cycle each way. The COMMIT check waits long enough to see a first beat taken
in the cycle after the COMMIT, and the interface document states the wider
race window (commit d97c116).

top-place-4
-----------

::

  clk_core setup WNS 60.9 ps, TNS 0.0 ps over 14745 endpoints
  clk_mgmt setup WNS 743.9 ps, TNS 0.0 ps over 1419 endpoints
  worst slack min -6.6

The worst core paths are now inside the fits (``u_amp_fit.triple[0]`` to
``partial[28]`` at +60.9 ps, ``u_span_fit.row_code[0]`` to ``acc[29]`` at
+61.2 ps), and the crossings have 269 to 709 ps to spare. The hold misses sit
on the tap port registers and the management scan input, both before the
clock tree. Global routing of the placed top shows no overflow, 5.9% of the
tracks used.
