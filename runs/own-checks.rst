Own sign-off checks
===================

``make check-flat`` and ``make check-targets`` of commit f2dd1c2 ran on the
layouts built at commit 1edadde, whose stamped inputs are unchanged at
9dde5b1. That build's final top came straight from the route stage, ahead of
the ECO stage, so both ran with ``TOP_FINAL_STAGE=build/lpm_top/route``. Each
took under 20 s with at most two layout sessions of four threads at a time.

Flat timing
-----------

The top's final netlist and wires were timed with the lane's final netlist and
wires in all eight lanes, each mode and corner in a session of its own. The
lane offset is the mean clock arrival at a lane's flops less that at the
top's flops. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Lane offsets
     - Result
   * - func SS
     - -10.2
     - -10.2
     - +19.2
     - 0
     - -24.4 to -17.5
     - miss
   * - func FF
     - +282.3
     - 0
     - +9.7
     - 0
     - -1.4 to +8.0
     - pass
   * - shift SS
     - +316.8
     - 0
     - +19.2
     - 0
     - -24.4 to -17.5
     - pass
   * - shift FF
     - +610.3
     - 0
     - +9.7
     - 0
     - -1.4 to +8.0
     - pass

The one miss is the endpoint ``u_readout.word[28]`` at func SS, the lane 0
readout bit that the sign-off of the top misses by 4.0 ps with the lane's
timing view. Flat, with the lane's own wires, it misses by 10.2 ps. The ECO
stage was written for it, and this check has not yet run on its result.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - SLVT share of the lane's final netlist
     - 32%
     - 4,274 of 21,398 standard cells, 20.0%
     - pass
   * - SLVT share of the top's final netlist
     - 32%
     - 1,481 of 39,951 standard cells, 3.7%
     - pass
   * - lane utilization at the floorplan
     - 54%, within half a point
     - 53.94% of 10,862 um2
     - pass
   * - lane utilization at the end
     - none
     - 56.44%
     - figure
   * - channels between lanes
     - 12 um
     - 10.044 between columns, 10.020 between rows, 10.032 south of row 0
     - pass
   * - keep-out
     - empty
     - 63.990 um square, none of 1,070,220 cells, 536 signal pin shapes,
       678,541 signal route shapes or 151,116 supply shapes in it
     - pass
   * - port registers of the lane, SS, TT and FF
     - 30 ps from the mean
     - 12.4, 10.6 and 10.0 ps
     - pass
   * - port registers of the top's ``clk_core``, SS, TT and FF
     - 30 ps from the mean
     - 24.9, 23.7 and 22.8 ps
     - pass
   * - port registers of the top's ``clk_mgmt``, SS, TT and FF
     - 30 ps from the mean
     - 2.8, 2.3 and 1.9 ps
     - pass

The SLVT share counts every standard cell of the netlist but taps, fill and
decap cells, and leaves out the SRAMs and the lanes. The final netlists hold
no taps or fill, and neither layout has a decap cell. Each netlist's instance
count is checked against its layout's. Utilization counts cells, taps and
macros over the core, without fill.

The clock trees' mean insertion delays were 257.9, 183.1 and 141.1 ps in the
lane at SS, TT and FF, with the SRAMs within 9.6 ps of the registers' mean,
and 483.4, 345.1 and 266.3 ps for the top's ``clk_core``. The clock pin slew
at TT was 38.8 ps in the lane and 49.4 ps at the top, against the flow's
60 ps. No SDC under ``constraints/`` sets ``set_max_transition
-clock_path``, so no clock slew limit of the specification is checked.

Checks on bad inputs
--------------------

Doctored copies of the inputs were written under
``build/checks/targets/bad/inputs`` and given to the targets by their make
variables. No limit was changed.

- ``lpm_top.spef``, the top's wires with the last resistor into
  ``u_lane3/clk_core`` raised from 35.7 to 8,000 ohm and the last one into
  ``u_dist.port_field[267]`` from 17.2 to 200,000 ohm.
- ``lpm_top.def``, the top's final layout with lanes 1, 3, 5 and 7 moved
  3 um east, the cell ``_23099_`` moved into the keep-out, a VDD strap on M8
  and a wire of net ``_00001_`` on M4 drawn across it.
- ``lpm_top.v`` with every cell swapped to SLVT, and ``lpm_lane.v`` with its
  full adders and scan flops swapped to SLVT.
- ``lpm_lane_floorplan.def``, the lane's floorplan without its four buffer
  SRAMs, and a lane database path that does not exist.

``make check-flat FLAT=build/checks/flat/bad TOP_FINAL_STAGE=build/lpm_top/route
TOP_FINAL_SPEF=build/checks/targets/bad/inputs/lpm_top.spef`` failed all four
sessions, for example::

  func_SS         -66.3     -188.4      -53.4      -88.2   -24.4 to +72.8  FAIL
      lane3 is clocked +72.8 ps from the top's registers, over 30 ps
      setup slack -66.3 ps at u_readout.word[1]$_DFF_P_/D, total -188.4 ps
      hold slack -53.4 ps at u_dist.port_field[267]$_DFF_P_/D, total -88.2 ps
  check-flat: FAIL in 4 of 4 sessions: func_SS func_FF shift_SS shift_FF

``make check-targets TARGETS=build/checks/targets/bad`` with
``TOP_FINAL_STAGE=build/lpm_top/route`` and the doctored ``TOP_FINAL_SPEF``,
``TOP_FINAL_DEF``, ``TOP_FINAL_NETLIST``, ``LANE_FINAL_NETLIST``,
``LANE_FLOORPLAN_DEF`` and ``LANE_FINAL_DB`` failed every check, among them::

  FAIL lane SLVT share: 1 faults
      SLVT cells are 40.0% of 21398 standard cells, over 32%
  FAIL lane floorplan utilization: 1 faults
      28.08% of the core, against 54% +- 0.5%
  FAIL top SLVT share: 1 faults
      SLVT cells are 100.0% of 39951 standard cells, over 32%
  FAIL top lane channels: 1 faults
      a channel between columns of 13.044 um, outside 0 to 12 um
  FAIL top keep-out: 3 faults
      1 cells in the keep-out: _23099_ (INVx1_ASAP7_75t_R)
      1 signal routes in the keep-out: _00001_ on M4
      1 supply routes in the keep-out: VDD on M8
  FAIL top clocks SS: 2 faults
      u_dist.port_field[267]$_DFF_P_/CLK is clocked +30.1 ps from the mean of clk_core, over 30 ps
  check-targets: 0 passed, 12 failed

The top's clock sessions also ended with exit 1 on the port register, at
+30.1, +35.3 and +42.5 ps at SS, TT and FF, and the lane's ended with exit 1
on the missing database and left no report, which failed each corner.

A report with a line that the flat check cannot read, and a session with no
exit status, each failed that session in a copy of the real run's folder.
