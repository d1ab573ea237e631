source [file join [file dirname [info script]] r2_setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# hold on the routed wires as the update's rules extract them
read_spef $::env(ROUTE_SPEF)
report_scene_slacks [file join $results slack_before.rpt] [dict keys $timing_scenes]
set out [open [file join $results hold_failing.rpt] w]
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $r2_hold_margin] {
  puts $out [format "%s %s %.1f" [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_property $end slack]]
}
close $out

# setup repair on the endpoints that the extracted wires show failing, each listed before the repair, since the
# branches are levelled at FF and a few paths inside the east column can fall short at SS
# It keeps 10 ps in hand. Routing the hold cells and the sign-off's own extraction took 1.4 and 3.2 ps from the
# core reset's path into lane 6 in r2-30, which a repair to zero had left at +1.2 ps.
set r2_setup_margin 10
set failing [write_failing_endpoints [file join $results setup_failing.rpt] slow $r2_setup_margin]
set before [instance_names]
global_route -start_incremental
if {[dict size $failing] > 0} {
  repair_timing -setup -setup_margin $r2_setup_margin -skip_last_gasp
  remove_idle_buffers $before $failing [file join $results setup_removed.rpt]
}
write_new_instances [file join $results setup_repair.rpt] $before

# one round of hold repair in plain buffers, then the touched nets are routed again
# only the endpoints under the margin get cells, where the router can be told so: a repair that also keeps slack
# in hand at endpoints that meet the margin took 3,331 buffers for 655 endpoints in r2-19
set before [instance_names]
repair_timing -hold -hold_margin $r2_hold_margin {*}[hold_repair_options]

# hold buffers can load a net past its slew limit, so limits are repaired once more
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $results congestion.rpt]
write_new_instances [file join $results hold_repair.rpt] $before
detailed_route -output_drc [file join $results drc.rpt] -verbose 1
check_router_drc [file join $results drc.rpt]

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

write_stage $results $design
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results $design.v]

# timing on wires extracted with the update's rules
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results $design.spef]
read_spef [file join $results $design.spef]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] [dict keys $timing_scenes]
tee -file [file join $results summary.rpt] {report_design_area}
set balance [open [file join $results balance.rpt] w]
puts $balance "lanes from the top on the routed wires: [format_offsets [lane_offsets [lane_instances [expr {$lane_columns * $lane_rows}]] $timing_scenes]]"
close $balance

# test_mode and scan_en switch between the modes, so their nets are checked free of the func constants
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file [file join $results electrical.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim [read_file [file join $results electrical.rpt]]] ne ""} {
  error "slew, load or fanout limits are broken, see [file join $results electrical.rpt]"
}
