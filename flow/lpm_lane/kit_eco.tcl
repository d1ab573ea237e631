source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join $flow_dir lib kit_eco.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts $srams
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set scenes [dict keys $timing_scenes]
set banned [read_banned_cells $::env(KIT_DONT_USE)]

# cell swaps, with fill out of the way
remove_fillers
set cells_before [llength [$block getInsts]]
set counts [replace_banned_cells $block]
set changed [dict get $counts made]
legalize_changed $block $changed
set left [banned_instances $block $banned]
if {[llength $left] > 0} {
  error "[llength $left] banned instances are left, [lindex $left 0] first"
}

# routing starts afresh, since the swaps touch about half of the nets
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
# the delay cells are banned, so hold repair takes plain buffers
# An open setup repair also moved 75 cells off the most sagging rails, eight clock buffers among them, so it
# is held to sizing, swaps and buffering, which leave the clock tree where it stands.
set masters [instance_masters $block]
set clock_cells [lock_clock_network $block]
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin
release_cells $clock_cells
legalize_changed $block [changed_since $block $masters]
set cells_after [llength [$block getInsts]]
route_globally [file join $results congestion_repaired.rpt] -end_incremental
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_repaired.rpt] $scenes

# detailed route
detailed_route -output_drc [file join $results drc.rpt] -verbose 1
set antenna_faults [check_antennas -report_file [file join $results antenna.rpt]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations"
}

# fill and final checks
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies $supply_nets
set drc_report [file join $results drc_final.rpt]
detailed_route -check_only -output_drc $drc_report
set markers [router_markers $drc_report]
puts "router violations after fill: $markers"
if {$markers > 0} {
  error "$markers router violations, see $drc_report"
}
set left [banned_instances $block $banned]
if {[llength $left] > 0} {
  error "[llength $left] banned instances after repair, [lindex $left 0] first"
}

write_stage $results $design
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results $design.v]

# timing on wires extracted with the update's rules
extract_parasitics -for_timing -ext_model_file $::env(KIT_RULES)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] $scenes
# the same wires in full, for flat timing with the top
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results $design.spef]
tee -file [file join $results summary.rpt] {report_design_area}
set summary [open [file join $results kit_eco.rpt] w]
puts $summary [format "replaced: %d full adders, %d majority cells, %d inverters, %d buffers" \
  [dict get $counts full_adder] [dict get $counts majority] [dict get $counts inverter] [dict get $counts buffer]]
puts $summary [format "cells without fill: %d before, %d after" $cells_before $cells_after]
close $summary
foreach report {kit_eco.rpt slack.rpt} {
  set in [open [file join $results $report]]
  puts [read $in]
  close $in
}
