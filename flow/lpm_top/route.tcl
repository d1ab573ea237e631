source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set results $::env(RESULTS_DIR)

# global route, which stops on overflow
global_route -congestion_report_file [file join $results congestion.rpt] -verbose
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_global.rpt] [dict keys $timing_scenes]

# repair on the global routes
# repair_design on global routes also buffers the nets into and over the lanes against crosstalk, which no limit
# asks for (5,068 buffers, and setup 237 ps short until repaired), so slew and load are repaired after detailed routing
global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file [file join $results congestion_repaired.rpt]
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_repaired.rpt] [dict keys $timing_scenes]

# detailed route
# the keep-out carries an obstruction on every routing layer, so a wire in it would count as a short
detailed_route -output_drc [file join $results drc.rpt] -verbose 1
check_router_drc [file join $results drc.rpt]

# slew and load on the extracted wires
# the func constants hold scan_en and test_mode, whose nets every repair passes by, and a fractional inverter on
# test_mode's net gave 421 ps of slew against the 320 allowed, so they are lifted here
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results routed.spef]
read_spef [file join $results routed.spef]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $results drc_repaired.rpt] -verbose 1
check_router_drc [file join $results drc_repaired.rpt]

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

# timing on extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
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
