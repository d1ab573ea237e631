source [file join [file dirname [info script]] setup.tcl]

read_corner_libraries SS $cell_vts $srams
read_db $::env(FLOORPLAN_DB)
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
check_macros

# first placement, for the chain order
global_placement -density $place_density
source [file join [file dirname [info script]] scan.tcl]
check_constraints [file join $::env(RESULTS_DIR) constraints.rpt]

# timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# the func constraints hold scan_en at 0, which keeps repair off its net, so the hold is lifted while it is buffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair, mostly buffering of the long wires between units
repair_timing -setup
detailed_placement
global_connect

# checks
check_placement
check_macros
check_supplies $supply_nets
check_constraints [file join $::env(RESULTS_DIR) constraints.rpt]

write_stage $::env(RESULTS_DIR) $design
write_verilog -remove_cells [list $tap_cell] [file join $::env(RESULTS_DIR) $design.v]

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $::env(RESULTS_DIR) timing.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 >> [file join $::env(RESULTS_DIR) timing.rpt]
set summary [file join $::env(RESULTS_DIR) summary.rpt]
tee -file $summary {report_worst_slack -max -digits 1}
tee -file $summary -append {report_tns -max -digits 1}
tee -file $summary -append {report_worst_slack -min -digits 1}
tee -file $summary -append {report_design_area}
tee -file [file join $::env(RESULTS_DIR) congestion.rpt] {global_route -allow_congestion -verbose}
