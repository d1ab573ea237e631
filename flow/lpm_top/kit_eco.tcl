source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join $flow_dir lib kit_eco.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set keepout [keepout_box]
set results $::env(RESULTS_DIR)
set scenes [dict keys $timing_scenes]
set banned [read_banned_cells $::env(KIT_DONT_USE)]

# cell swaps, with fill out of the way
remove_fillers
set cells_before [llength [$block getInsts]]
set counts [replace_banned_cells $block]
legalize_changed $block [dict get $counts made]
set left [banned_instances $block $banned]
if {[llength $left] > 0} {
  error "[llength $left] banned instances are left, [lindex $left 0] first"
}

# routing starts afresh, since the swaps touch most nets outside the lanes
set destroyed [destroy_signal_wires $block]
puts "wires removed from $destroyed nets"

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_kit_wire_values $::env(LAYER_RC)
set_dont_use [concat $dont_use $banned]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

route_globally [file join $results congestion.rpt]
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_global.rpt] $scenes

# repair on the global routes
# the delay cells are banned, so hold repair takes plain buffers; slew and load are repaired after detailed
# routing, as in the frozen flow
# An open setup repair also resized 7,236 cells on paths that met, 1,644 of them to smaller sizes, so setup
# repair is held to the moves below.
set masters [instance_masters $block]
set clock_cells [lock_clock_network $block]
global_route -start_incremental
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin
release_cells $clock_cells
legalize_changed $block [changed_since $block $masters]
route_globally [file join $results congestion_repaired.rpt] -end_incremental
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_repaired.rpt] $scenes

# detailed route
detailed_route -output_drc [file join $results drc.rpt] -verbose 1
check_router_drc [file join $results drc.rpt]

# slew and load on the extracted wires, with scan_en and test_mode free of the func constants
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results routed.spef]
read_spef [file join $results routed.spef]
set masters [instance_masters $block]
set clock_cells [lock_clock_network $block]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
release_cells $clock_cells
legalize_changed $block [changed_since $block $masters]
global_route -end_incremental
detailed_route -output_drc [file join $results drc_repaired.rpt] -verbose 1
check_router_drc [file join $results drc_repaired.rpt]
set cells_after [llength [$block getInsts]]

# fill and final checks
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_keepout $keepout
check_pins_placed
check_supplies $supply_nets
check_constraints [file join $results constraints.rpt]
drt::check_drc -output_file [file join $results drc_final.rpt]
check_router_drc [file join $results drc_final.rpt]
set left [banned_instances $block $banned]
if {[llength $left] > 0} {
  error "[llength $left] banned instances after repair, [lindex $left 0] first"
}

write_stage $results $design
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results $design.v]

# timing on wires extracted with the update's rules
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results $design.spef]
read_spef [file join $results $design.spef]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] $scenes
tee -file [file join $results summary.rpt] {report_design_area}
set balance [open [file join $results balance.rpt] w]
puts $balance "lanes from the top on the routed wires: [format_offsets [lane_offsets [lane_instances [expr {$lane_columns * $lane_rows}]] $timing_scenes]]"
close $balance
set summary [open [file join $results kit_eco.rpt] w]
puts $summary [format "replaced: %d full adders, %d majority cells, %d inverters, %d buffers" \
  [dict get $counts full_adder] [dict get $counts majority] [dict get $counts inverter] [dict get $counts buffer]]
puts $summary [format "cells without fill: %d before, %d after" $cells_before $cells_after]
close $summary
foreach report {kit_eco.rpt slack.rpt balance.rpt} {
  puts [read_file [file join $results $report]]
}

# test_mode and scan_en switch between the modes, so their nets are checked free of the func constants
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file [file join $results electrical.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim [read_file [file join $results electrical.rpt]]] ne ""} {
  error "slew, load or fanout limits are broken, see [file join $results electrical.rpt]"
}
