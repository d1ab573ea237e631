source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts $srams
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set results $::env(RESULTS_DIR)

# The router goes on past overflow where the tracks exist that its layer adjustments hold back, so the
# congestion total is read from its report, and detailed routing starts only from a clean global route.
proc route_globally {report args} {
  tee -variable log [list global_route {*}$args -congestion_report_file $report -verbose]
  set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $log]
  if {[llength $totals] == 0} {
    error "global routing printed no congestion total"
  }
  set overflow [lindex $totals end]
  puts "global route overflow: $overflow"
  if {$overflow > 0} {
    error "global routing leaves an overflow of $overflow, see $report"
  }
}

# global route
route_globally [file join $results congestion.rpt]
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_global.rpt] [dict keys $timing_scenes]

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
route_globally [file join $results congestion_repaired.rpt] -end_incremental
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_repaired.rpt] [dict keys $timing_scenes]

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
set in [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $in]]
close $in
puts "router violations after fill: $markers"
if {$markers > 0} {
  error "$markers router violations, see $drc_report"
}

write_stage $results $design
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results $design.v]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] [dict keys $timing_scenes]
tee -file [file join $results summary.rpt] {report_design_area}
