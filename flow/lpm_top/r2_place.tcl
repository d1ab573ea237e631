source [file join [file dirname [info script]] r2_setup.tcl]

read_corner_libraries SS $cell_vts $srams
read_liberty $::env(LANE_LIB)
read_db $::env(FLOORPLAN_DB)
read_checked_sdc $::env(SDC)
set_kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
check_macros

set block [ord::get_db_block]
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepout [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]
  }
}
if {[llength $keepout] != 4} {
  error "the floorplan has [expr {[llength $keepout] / 4}] hard placement blockages, the keep-out alone expected"
}

# first placement, for the chain order
global_placement -density $place_density

# scan chains, four on clk_core and one on clk_mgmt
set domains {}
foreach clock {clk_core clk_mgmt} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domains [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set core_flops {}
set management_flops {}
foreach inst [scan_flops] {
  set name [$inst getName]
  if {![dict exists $domains $name]} {
    error "scan flop $name is clocked by neither clk_core nor clk_mgmt"
  }
  if {[dict get $domains $name] eq "clk_core"} {
    lappend core_flops $inst
  } else {
    lappend management_flops $inst
  }
}
set orders {}
foreach {flops chains} [list $core_flops $core_chains $management_flops $management_chains] {
  set longest [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
  if {$longest > $scan_max_length} {
    error "[llength $flops] flops need chains of $longest, over $scan_max_length"
  }
  lassign [gate_ordered_flops $flops $gate_strip_width $scan_strip_width] order gates
  puts "scan order: [llength $flops] flops under $gates clock gates or free"
  set orders [concat $orders [stitch_ordered_chains $order $chains $scan_buffer $synchronizer_first_stages]]
}
write_chains [file join $::env(RESULTS_DIR) chains.txt] $orders
puts "scan stitch: [llength $core_flops] core and [llength $management_flops] management flops"
check_constraints [file join $::env(RESULTS_DIR) constraints.rpt]

# timing-driven placement
# the timed placement weights nets only, and leaves buffering to the repairs that follow the clock tree
global_placement -timing_driven -skip_initial_place -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement

# the func constraints hold scan_en at 0, which keeps repair off its net; lift that while it is buffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup is repaired only after the clock tree, on failing endpoints
detailed_placement
global_connect

# checks
check_placement
check_macros
check_keepout $keepout
check_pins_placed
check_supplies $supply_nets
check_constraints [file join $::env(RESULTS_DIR) constraints.rpt]

write_stage $::env(RESULTS_DIR) $design
write_verilog -remove_cells [list $tap_cell] [file join $::env(RESULTS_DIR) $design.v]

# reports
estimate_parasitics -placement
set timing [file join $::env(RESULTS_DIR) timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
set summary [open [file join $::env(RESULTS_DIR) summary.rpt] w]
foreach clock {clk_core clk_mgmt} {
  set worst ""
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr count
  }
  if {$count == 0} {
    error "no timed endpoint in path group $clock"
  }
  puts $summary [format "%s setup WNS %.1f ps, TNS %.1f ps over %d endpoints" $clock $worst $total $count]
}

# the top logic region is the east column under the keep-out, and cells count by their centres
lassign $keepout keepout_left keepout_bottom
set core [$block getCoreArea]
set region [list [to_dbu $keepout_left] [$core yMin] [$core xMax] [to_dbu $keepout_bottom]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![[$inst getMaster] isBlock] && $x >= [lindex $region 0] && $x < [lindex $region 2] && $y >= [lindex $region 1] && $y < [lindex $region 3]} {
    set cell_area [expr {$cell_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
  }
}
set logic_area [expr {[to_microns [expr {[lindex $region 2] - [lindex $region 0]}]] * [to_microns [expr {[lindex $region 3] - [lindex $region 1]}]]}]
puts $summary [format "top logic region %.1f um2, cells %.1f um2, utilization %.3f" $logic_area $cell_area [expr {$cell_area / $logic_area}]]
close $summary
tee -file [file join $::env(RESULTS_DIR) summary.rpt] -append {report_worst_slack -max -digits 1}
tee -file [file join $::env(RESULTS_DIR) summary.rpt] -append {report_tns -max -digits 1}
tee -file [file join $::env(RESULTS_DIR) summary.rpt] -append {report_worst_slack -min -digits 1}
tee -file [file join $::env(RESULTS_DIR) summary.rpt] -append {report_design_area}
tee -file [file join $::env(RESULTS_DIR) congestion.rpt] {global_route -allow_congestion -verbose}
