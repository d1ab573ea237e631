Barrhead-LPM integration notes
==============================

Barrhead-LPM is delivered as one hardened block, ``lpm_top``, which contains
eight copies of the hardened lane partition ``lpm_lane``. The chip sees only
``lpm_top``. The ports, packets and reset behaviour are specified in the
Barrhead-LPM interface document, and the floorplan and budgets in the
Barrhead-LPM design plan.

Placement in the chip
---------------------

The snapshot tap pins are on the west edge in lane order from south to north,
so the block is placed with its west edge facing the equalizer. The
management, reset and scan pins are on the south edge. The north-east corner
of the block is a keep-out for the chip's thermal sensor and process monitor:
the block puts no cells, signal routes or power straps there, and the chip
may place its own sensor there with its own routes reaching it from the north
and east.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on an M8 and M9 mesh. The chip's
bumps feed the mesh at points on a 50 um grid for each rail, offset by half a
pitch between the rails. The static drop inside the block is held to 2.4% at
the top level and 0.6% inside each lane, for 3% in all, with the bump feed
modelled as points along the M9 straps under each 16 um pad.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk_core``
     - 941 ps in function, 10 ns in scan shift
   * - ``clk_mgmt``
     - 2.5 ns in function, 10 ns in scan shift, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_mgmt_n``
     - asserted asynchronously, low for at least 4 cycles of their own clock
       with both clocks running

Either reset may be applied alone while the other domain keeps running.
After the resets, the block accepts configuration packets at once and admits
snapshots with the default configuration until a COMMIT changes it.

Bring-up sequence
-----------------

1. Release both resets.
2. Send the COEF, SCALE, ACQ and SPANS packets, then COMMIT.
3. Offer snapshots on the tap. ``tap_ready`` opens once the committed set has
   been loaded into the lanes.
4. Read one result packet after each accumulation. A result packet whose
   trailer is 32'hE0AB_0000 was cut by a core reset and is discarded.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tap_*``
     - ``clk_core``
     - 380 ps
     - 420 ps
   * - ``cfg_*``, ``res_*``
     - ``clk_mgmt``
     - 1.1 ns
     - 1.2 ns

Port budgets count from the mean clock arrival at the block's port registers.
Every port is driven in the budgets by a ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF.

Scan
----

``test_mode`` is 1 through the whole scan test and 0 in function.
``scan_en`` selects shift. Both clocks carry the 10 ns scan clock in shift.
``scan_in[15:0]`` and ``scan_out[15:0]`` are the lanes' chains (lane ``l``
owns bits ``2l`` and ``2l+1``), bits 16 to 19 the top's core chains and bit
20 its management chain. Chains never mix the two clocks. ``test_mode`` holds
the internal resets inactive and blocks every SRAM during the test.

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/handoff/frozen``
for the frozen database and ``build/handoff/kit_eco`` for the database after
the kit update's ECO, which is the one to integrate on the updated kit. Each
holds the merged GDS with the lanes, the abstract LEF, Liberty at SS, TT and
FF, the netlists of ``lpm_top`` and ``lpm_lane``, the top's SPEF and the SDC
of both modes, with a ``SHA256SUMS`` list. The ECO's views are extracted with
the update's rules. Each Liberty view was written in a session with only its
own corner loaded, so the fast view carries fast clock-to-output delays, and
from the SDC without its driving cells. The top's views time the lanes
through the lanes' own Liberty views.
