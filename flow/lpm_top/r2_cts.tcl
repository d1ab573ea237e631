source [file join [file dirname [info script]] r2_setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_scene_libraries $timing_scenes $cell_vts
read_db $::env(TREE_DB)
set_kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew > [file join $results skew_tree.rpt]
report_clock_latency -include_internal_latency >> [file join $results skew_tree.rpt]
report_scene_slacks [file join $results slack_tree.rpt] [dict keys $timing_scenes]

# limits first, since the gate clones share their enables
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# tap inputs' designed delay
# a port path shares no clock path with its register, so the OCV on the whole latency stands against each tap
# bit at FF; a chain of delay buffers behind each port covers it with a margin, before any hold repair
set delay_report [open [file join $results tap_delay.rpt] w]
set unit [tap_unit_delay $tap_delay_cell fast]
puts $delay_report [format "unit delay %.1f ps of %s at FF" $unit $tap_delay_cell]
set tap_ports [get_ports {tap_valid tap_field* tap_symbol*}]
set added 0
set tap_counts {}
foreach port $tap_ports {
  set slack [port_hold_slack $port fast]
  set count [expr {max(0, int(ceil(($tap_hold_margin - $slack) / $unit)))}]
  for {set step 0} {$step < $count} {incr step} {
    insert_port_delay $port $tap_delay_cell
  }
  incr added $count
  dict incr tap_counts $count
}
estimate_parasitics -placement
puts $delay_report "tap inputs: [llength $tap_ports], delay cells $added"
dict for {count ports} [lsort -stride 2 -integer -index 0 $tap_counts] {
  puts $delay_report "  $ports inputs with $count cells"
}
set ready_slack [port_hold_slack [get_ports tap_ready] fast]
set ready_count [expr {max(0, int(ceil(($tap_hold_margin - $ready_slack) / $unit)))}]
for {set step 0} {$step < $ready_count} {incr step} {
  insert_output_delay tap_ready $tap_delay_cell
}
estimate_parasitics -placement
puts $delay_report [format "tap_ready: %d cells for a hold slack of %.1f ps at FF, then %.1f ps" $ready_count $ready_slack \
  [port_hold_slack [get_ports tap_ready] fast]]
set worst ""
foreach port $tap_ports {
  set slack [port_hold_slack $port fast]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $delay_report [format "worst tap input hold slack at FF after the delay %.1f ps, setup at SS %.1f ps" $worst \
  [tap_setup_slack $tap_ports slow]]
close $delay_report

# setup repair on failing endpoints only, each listed before the repair
set failing [write_failing_endpoints [file join $results setup_failing.rpt] slow]
set before [instance_names]
# the clock tree is left as built
if {[dict size $failing] > 0} {
  repair_timing -setup -skip_last_gasp
  remove_idle_buffers $before $failing [file join $results setup_removed.rpt]
}
write_new_instances [file join $results setup_repair.rpt] $before
detailed_placement
global_connect
estimate_parasitics -placement
report_scene_slacks [file join $results slack.rpt] [dict keys $timing_scenes]

# checks
check_placement
check_macros
check_keepout $keepout
check_pins_placed
check_supplies $supply_nets
check_constraints [file join $results constraints.rpt]

write_stage $results $design
write_verilog -remove_cells [list $tap_cell] [file join $results $design.v]
