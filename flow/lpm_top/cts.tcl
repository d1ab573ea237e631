source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_scene_libraries $timing_scenes $cell_vts
read_db $::env(PLACE_DB)
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
estimate_parasitics -placement

# a buffer behind each input that still meets logic after placement, where registers and lanes count as no logic
# repairs take out buffers that they did not place, so these and their input nets are kept untouched
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![is_flop $master] && ![$master isBlock]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    set_dont_touch [get_nets [$net getName]]
  }
}

# register trees
# the tree builder hangs blocks at the leaves of the register tree and delays the registers to match their insertion
# delay, which took the tree to 600 ps and left the lanes from 48 ps before to 67 ps after the top's registers,
# so the lanes come off the tree here
set lanes [lane_instances [expr {$lane_columns * $lane_rows}]]
set clock_net [[$block findBTerm clk_core] getNet]
foreach lane $lanes {
  [$lane findITerm clk_core] disconnect
}
clock_tree_synthesis {*}[clock_tree_limits $clock_max_skew $clock_max_slew]
set register_root [lindex [get_full_name [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]] 0]

# lane tree, from a root buffer at the clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set lane_net [odb::dbNet_create $block lane_clock]
set lane_root [odb::dbInst_create $block [[ord::get_db] findMaster $lane_root_cell] lane_clock_root]
$lane_root setLocation [to_dbu $core_margin] [$pin_box yMin]
$lane_root setPlacementStatus PLACED
[$lane_root findITerm A] connect $clock_net
[$lane_root findITerm Y] connect $lane_net
foreach lane $lanes {
  [$lane findITerm clk_core] connect $lane_net
}
global_connect
clock_tree_synthesis -clk_nets lane_clock {*}[clock_tree_limits $lane_tree_skew $lane_tree_slew]
detailed_placement
estimate_parasitics -placement

# balance the lanes' registers to the top's
# the estimate on M5 left the routed register tree 90 ps faster than estimated at SS and the lanes' short branch
# only 50, so the offsets are read from a trial route of the whole block, whose wires are then removed
global_route -congestion_report_file [file join $results trial_congestion.rpt]
detailed_route -output_drc [file join $results trial_drc.rpt] -verbose 0
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results trial.spef]
read_spef [file join $results trial.spef]
set offsets [lane_offsets $lanes $timing_scenes]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
estimate_parasitics -placement
set balance [open [file join $results balance.rpt] w]
puts $balance "lanes from the top on the trial route: [format_offsets $offsets]"

# delay buffers go one at a time in front of the earlier side's root, each the cell of the list that leaves the
# smallest offset over both scenes, until none does better; the offsets follow the shift between the two roots
proc root_shift {scenes} {
  global register_root
  set shifts {}
  dict for {scene corner} $scenes {
    set lane [midway_arrival [get_pins lane_clock_root/A] clk_core $scene]
    dict set shifts $scene [expr {$lane - [midway_arrival [get_pins $register_root] clk_core $scene]}]
  }
  return $shifts
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
}

set delayed [expr {[mean [dict values $offsets]] < 0 ? "lane_clock_root/A" : $register_root}]
set location [list $core_margin [to_microns [$pin_box yMin]]]
set base_shift [root_shift $timing_scenes]
set delays {}
while {[worst_offset $offsets] > $clock_balance_tolerance && [llength $delays] < $clock_delay_limit} {
  set best_cell ""
  set best_offsets $offsets
  foreach cell $clock_delay_cells {
    set trial [insert_buffer -buffer_cell $cell -load_pins [get_pins $delayed] -location $location \
      -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
    set shift [root_shift $timing_scenes]
    set trial_offsets [dict map {scene offset} $offsets {
      expr {$offset + [dict get $shift $scene] - [dict get $base_shift $scene]}
    }]
    if {[worst_offset $trial_offsets] < [worst_offset $best_offsets]} {
      set best_cell $cell
      set best_offsets $trial_offsets
    }
    remove_buffer [sta::sta_to_db_inst $trial]
  }
  if {$best_cell eq ""} {
    break
  }
  insert_buffer -buffer_cell $best_cell -load_pins [get_pins $delayed] -location $location -buffer_name clock_delay -net_name clock_delay
  estimate_parasitics -placement
  set base_shift [root_shift $timing_scenes]
  set offsets $best_offsets
  lappend delays $best_cell
}
puts $balance "delay before $delayed: [expr {[llength $delays] ? [join $delays {, }] : {none}}]"
puts $balance "lanes from the top expected on routed wires: [format_offsets $offsets]"
close $balance
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew > [file join $results skew_tree.rpt]
report_clock_latency -include_internal_latency >> [file join $results skew_tree.rpt]
report_scene_slacks [file join $results slack_tree.rpt] [dict keys $timing_scenes]

# repair
# the func constraints hold scan_en and test_mode at 0, which keeps repair off their nets; lift that while they are buffered
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_connect

# checks
check_placement
check_macros
check_keepout $keepout
check_pins_placed
check_supplies $supply_nets
check_constraints [file join $results constraints.rpt]

write_stage $results $design
write_verilog -remove_cells [list $tap_cell] [file join $results $design.v]

# reports
estimate_parasitics -placement
report_cts -out_file [file join $results cts.rpt]
report_clock_skew > [file join $results skew.rpt]
report_clock_latency -include_internal_latency >> [file join $results skew.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] [dict keys $timing_scenes]
tee -file [file join $results summary.rpt] {report_design_area}
