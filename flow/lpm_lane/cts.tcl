source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_scene_libraries $timing_scenes $cell_vts $srams
read_db $::env(PLACE_DB)
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# the SRAM clock pins are sinks of the register tree here, and the clock check holds them to its mean
clock_tree_synthesis {*}[clock_tree_limits $clock_max_skew $clock_max_slew]
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
estimate_parasitics -placement
set results $::env(RESULTS_DIR)
report_scene_clocks [file join $results skew_tree.rpt] [dict keys $timing_scenes]
report_scene_slacks [file join $results slack_tree.rpt] [dict keys $timing_scenes]

# repair
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_connect

# checks
check_placement
check_macros
check_supplies $supply_nets
check_constraints [file join $results constraints.rpt]

write_stage $results $design

# reports
estimate_parasitics -placement
report_cts -out_file [file join $results cts.rpt]
report_scene_clocks [file join $results skew.rpt] [dict keys $timing_scenes]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] [dict keys $timing_scenes]
tee -file [file join $results summary.rpt] {report_design_area}
