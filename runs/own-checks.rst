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

Kit update ECO
--------------

The own checks of the kit update's ECO are ``make check-kit-eco``,
``check-kit-scan-lane``, ``check-kit-scan-top``, ``check-kit-flat`` and
``check-kit-targets``. They ran on the layouts of ``make kit-eco`` built at
commit 35f5380, with reports under ``build/checks_kit``. The four-state reset
check runs on the RTL, which the ECO leaves as it is, so ``check-reset``
serves the ECO too.

``check-kit-eco`` compares each level's ECO layout with its frozen one. It
reads every component, pin and supply shape of both DEF files and the ECO's
final netlist, and stops on any entry it cannot read. A banned cell is one
that the kit update's dont-use list bans. The netlist's instances must match
the layout's, fill, taps and decap cells aside. The supply nets are compared
as sets of stripes, follow-pins, vias and the router's patches, and a via of
the grid keeps its definition. No shape needed an exception, since the ECO
leaves the supply routing of both levels unchanged to the byte.

.. list-table:: The ECO against the frozen layouts
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - banned instances, frozen
     - 5,890
     - 14,208
   * - banned instances, ECO layout and netlist
     - 0 of 149,930 components and 27,364 instances
     - 0 of 1,031,795 components and 54,163 instances
   * - die
     - 157.572 by 69.660 um, unchanged
     - 414.234 by 319.950 um, unchanged
   * - pins
     - 294 with 618 shapes and placements, unchanged
     - 538 with 1,232 shapes and placements, unchanged
   * - macros
     - 5 SRAMs, unchanged
     - 8 lanes, unchanged
   * - supply shapes
     - 14,371 VDD and 14,526 VSS, unchanged
     - 83,625 VDD and 84,160 VSS, unchanged

The scan check shifted through the ECO's final netlists with the chain files
of placement, since the ECO keeps the flops' names. Both lane chains of 1,392
flops, and at the top the 16 lane chains and the five top chains of 1,746,
1,746, 1,746, 1,747 and 698 flops, shifted end to end with no miss.

The flat check timed the ECO's netlists with the wires that the ECO extracted
by the scaled rules, which it does not extract again. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Lane offsets
     - Result
   * - func SS
     - +16.3
     - +21.5
     - -10.6 to -3.1
     - pass
   * - func FF
     - +295.7
     - +9.1
     - -1.4 to +8.6
     - pass
   * - shift SS
     - +365.0
     - +21.5
     - -10.6 to -3.1
     - pass
   * - shift FF
     - +621.3
     - +9.1
     - -1.4 to +8.6
     - pass

The targets check ran the lane's clock sessions with the scaled rules and the
top's with the ECO's wires and the lane's new views. Every target passed. The
SLVT share was 21.1% of 27,359 standard cells in the lane and 4.2% of 54,155
at the top. The lane's floorplan utilization stays 53.94%, and its final
utilization rose to 62.08%. The channels and the keep-out are as frozen. Port
registers sat within 13.6, 11.4 and 10.6 ps of the mean in the lane at SS, TT
and FF, and within 14.7, 9.5 and 9.7 ps for the top's ``clk_core``. The
clock pin slew at TT was 39.0 ps in the lane and 37.3 ps at the top.

The bad inputs lay under ``build/checks_kit/bad``. ``check_kit_eco.py`` failed
on the frozen lane layout and netlist given as the ECO's, with all 5,890
banned instances counted by kind and cell. It failed on a copy of the ECO
lane layout with the pin ``ctl_busy`` moved 0.144 um north, the SRAM
``u_ref_buf1`` moved one row up and one VDD via of the M4 straps taken out,
naming each, while the banned, die and netlist items passed. It stopped on a
layout cut off inside its supply nets, on a netlist with a statement it could
not read, and on a dont-use list without the update's bans.
``check-kit-targets`` with a missing rules file failed the lane's clock
sessions at every corner and the inputs item. ``check-kit-flat`` with the
lane's wires doctored to put 20,000 ohm on the clock input failed all four
sessions, the lanes clocked 180 to 187 ps late. ``check-kit-scan-lane`` with
a chain file one flop short failed that chain on its length and its bits.

Result egress check
-------------------

``make check-r2-egress`` runs the testbench's ``mgmt_reset_packet`` test, which
the bench patch ``eco/egress_reset_bench.patch`` adds: after a reset of both
domains and a configuration of one span of 2 bins, one snapshot is taken and
the management pin is held low from 500 ns after its last beat for 20 us,
across the formation of the result packet, with its release stepped over 81
phases of the management cycle. Each phase must deliver the whole packet of
19 words, header first, as the bench's model gives it. The simulator runs the
top with ``tb/sync_cell_late.sv`` in place of the synchronizer wrapper, in
which the configuration FIFO's management-side flush synchronizer
(``u_cfg_fifo.u_rd_flush_sync``) passes every change in 3 edges and every
other synchronizer in 2. The check passes only if release 1.3's RTL keeps
every packet whole and release 1.1's RTL loses a header.

.. list-table:: Run on commit e498550
   :header-rows: 1

   * - RTL
     - Phases whole
     - Header lost
     - Time
     - Verdict
   * - release 1.3 (mended)
     - 81
     - 0
     - 14 s
     - pass, as required
   * - release 1.1
     - 17
     - 64
     - 14 s
     - fail, as required

On release 1.1's RTL the lost phases deliver 18 words starting with the info
word 0x00000001. The phases split at one ``clk_mgmt`` edge: phases 0 to 16
release the pin before it and keep the packet, phases 17 to 80 after it, so
the count of lost phases follows where the release falls against the clocks.
With every synchronizer at 2 edges both RTLs deliver all 81 packets whole,
and the twelve runs of the sign-off bench give the same output with and
without the bench patch on release 1.1's RTL. The check failed, as it must,
with release 1.1's RTL given as the mended one, with no late synchronizer,
with a misspelt synchronizer name, with the bench missing, with the release
bench without the test, with a time-out of 3 s and with a hold of 1,000 ns,
which ends before the packet forms. The model resolves late at every edge,
not by a free choice at each edge as the formal model does.

Repeated reset check
--------------------

``make check-r2-repeat`` runs ``tb/lpm_repeat_tb.sv``, a bench of its own
that drives one domain's pin low, lets it rise, and drops it again a few
cycles later, each trial from a clean reset of both domains with the other
pin high throughout. The core cases hold the first pulse 60 ns or 4 core
cycles and fall again 1 to 10 core cycles after the rise for 4 or 8 cycles;
the management cases do the same with 1 to 6 management cycles. Each of the
48 trials is run at 100 phases of the management clock, 25 ps apart. At every
rise of either internal reset the bench asserts that the far side's
acknowledge of that domain's requests and its view of them are low, and it
holds the interface's port figures for a reset alone after every fall and
rise, taking the management port's closing and reopening from the section on
overlapping resets, which gives them for each port. The mended RTL must pass every trial and release 1.4's RTL must break
the internal-reset rule, with every synchronizer at 2 edges and again with
the configuration FIFO's synchronizer into the core side at 3.

.. list-table:: Run on commit 61bd2bc
   :header-rows: 1

   * - RTL
     - Late synchronizer
     - Trials
     - Rule broken
     - Time
     - Verdict
   * - release 1.5 (mended)
     - none
     - 4,800
     - 0
     - 43 s
     - pass, as required
   * - release 1.4
     - none
     - 4,800
     - 437 (224 with the 60 ns first pulse, 213 with the minimum)
     - 42 s
     - fail, as required
   * - release 1.5
     - ``u_cfg_fifo.u_wr_flush_sync``
     - 4,800
     - 0
     - 48 s
     - pass, as required
   * - release 1.4
     - ``u_cfg_fifo.u_wr_flush_sync``
     - 4,800
     - 437
     - 48 s
     - fail, as required

Every failure of release 1.4 is a core case: the core's internal reset rises
with the management side's view of the core's request raised, and in most
with its acknowledge too, for example at a second fall 4 core cycles after a
60 ns pulse. No management case failed on either RTL, so the rule's check at
the management side's release has failed only on a doctored copy of the
bench. On the mended RTL the core's reset ended at most 19.8 ns after the
pin's last rise and the management side's at 21.9 ns, ``cfg_ready`` was low
10.1 ns after each core pin fall, and ``tap_ready`` was high again at most
31.0 ns after the last rise, within the interface's 30.1 ns and 13 core
cycles. No traffic runs in these trials: ``cfg_valid`` stays low and no
result forms, so the port figures for an open packet are not exercised. The
check failed, as it must, with the expected outcomes swapped, with a time-out
of 5 s and with a wrong trial count, and copies of the bench with one bound
tightened or one far signal inverted each failed their trials.
