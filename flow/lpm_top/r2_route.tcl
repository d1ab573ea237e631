source [file join [file dirname [info script]] r2_setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# global route, which stops on overflow
global_route -congestion_report_file [file join $results congestion.rpt] -verbose
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_global.rpt] [dict keys $timing_scenes]

# setup repair on the endpoints that fail on global routes, each listed before the repair
set failing [write_failing_endpoints [file join $results setup_failing.rpt] slow]
set before [instance_names]
global_route -start_incremental
# the clock tree is left as built
if {[dict size $failing] > 0} {
  repair_timing -setup -skip_last_gasp
  remove_idle_buffers $before $failing [file join $results setup_removed.rpt]
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $results congestion_repaired.rpt]
write_new_instances [file join $results setup_repair.rpt] $before
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_repaired.rpt] [dict keys $timing_scenes]

# detailed route
# the keep-out carries an obstruction on every routing layer, so a wire in it would count as a short
detailed_route -output_drc [file join $results drc.rpt] -verbose 1
check_router_drc [file join $results drc.rpt]

# slew and load on the extracted wires, on the nets that break a limit
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results routed.spef]
read_spef [file join $results routed.spef]
set before [instance_names]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
write_new_instances [file join $results design_repair.rpt] $before
detailed_route -output_drc [file join $results drc_repaired.rpt] -verbose 1
check_router_drc [file join $results drc_repaired.rpt]

# checks
global_connect
check_placement
check_macros
check_keepout $keepout
check_pins_placed
check_supplies $supply_nets
check_constraints [file join $results constraints.rpt]

write_stage $results $design
write_verilog -remove_cells [list $tap_cell] [file join $results $design.v]

# timing on wires extracted with the update's rules
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results $design.spef]
read_spef [file join $results $design.spef]
# branches levelled on the routed wires by threshold voltage, which keeps every cell's place and pins
set lane_edges {}
foreach lane [lane_instances [expr {$lane_columns * $lane_rows}]] {
  set box [$lane getBBox]
  lappend lane_edges [$box xMin] [$box xMax]
}
set west [tcl::mathfunc::min {*}$lane_edges]
set east [tcl::mathfunc::max {*}$lane_edges]
# The west strip holds the tap port registers, which the port register skew limit holds at SS, so its
# branches are levelled at both corners. The other regions are levelled at FF alone, where their hold is set.
set level_report [open [file join $results level.rpt] w]
dict for {clock regions} [routed_heads $west $east] {
  dict for {region heads} $regions {
    set scenes [expr {$region eq "west" ? {fast slow} : {fast}}]
    puts $level_report "$clock $region [llength $heads] heads: [level_branches_by_vt $clock $region $heads $scenes $tree_vts $tree_slew_limit]"
  }
}
close $level_report
write_stage $results $design
write_verilog -remove_cells [list $tap_cell] [file join $results $design.v]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] [dict keys $timing_scenes]
tee -file [file join $results summary.rpt] {report_design_area}
