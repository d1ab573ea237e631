# the edit's procedures come first, so that r2_setup.tcl's wire values for the update replace kit_eco.tcl's
source [file join [file dirname [file dirname [file normalize [info script]]]] lib kit_eco.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib functional_eco.tcl]
source [file join [file dirname [info script]] r2_setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set scenes [dict keys $timing_scenes]
set banned [read_banned_cells $::env(KIT_DONT_USE)]

# timing before, on the hold stage's extracted wires
read_spef $::env(HOLD_SPEF)
report_scene_slacks [file join $results slack_before.rpt] $scenes

# The pop term is one NAND over the result FIFO's empty flag, its flush block, the free output register and the
# abort register's QN (not pending), and every later use of the pop, the FIFO's read pointer and the result
# word's load among them, reads that gate. The mend takes the pop only with the management domain's internal
# reset released, so the NAND's not-pending input becomes a NOR of pending and the reset's active level.
set pending [find_inst $block "u_res_out.abort_pending\$_DFFE_PP_"]
set empty [find_inst $block "u_res_fifo.rd_empty\$_DFF_P_"]
set released [find_inst $block "u_rst_mgmt.released\$_DFF_P_"]
set side [find_inst $block "u_rst_mgmt.u_sync.hold_stage\[1\]\$_DFF_P_"]
set not_pending [pin_net $pending QN]
set pop_gate [only_load [list $not_pending [pin_net $empty QN]] NAND* "the pop term"]
set reset_active [output_net [only_load [list [pin_net $released QN] [pin_net $side QN]] * "the reset's active level"]]
set pending_high [output_net [only_load [list $not_pending] INV* "abort pending"]]

remove_fillers
global_route -start_incremental
set places_before [cell_places $block]
set pins_before [net_pins $block]
set free_net [new_net $block "u_res_out_eco_pop_enable"]
set gate [add_cell $block {NOR2xp33 R} "u_res_out_eco_pop_nor" $pop_gate \
  [list A $pending_high B $reset_active Y $free_net]]
foreach iterm [$pop_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $not_pending} {
    $iterm disconnect
    $iterm connect $free_net
  }
}
legalize_changed $block [list $gate]

# changed cells, and the nets whose pins changed or moved, routed again
lassign [clear_changed_nets $block $places_before $pins_before $results] counts rerouted
route_changed_nets $block $results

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
  error "[llength $left] banned instances after the edit, [lindex $left 0] first"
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
set paths [file join $results new_paths.rpt]
close [open $paths w]
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins [$gate getName]/Y] -format end -digits 1 >> $paths
}
tee -file [file join $results summary.rpt] {report_design_area}
set summary [open [file join $results egress.rpt] w]
puts $summary [format "cells: %d added, %d removed, %d resized, %d moved; %d nets routed again" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $rerouted]
close $summary
foreach report {egress.rpt slack_before.rpt slack.rpt} {
  puts [read_file [file join $results $report]]
}

# test_mode and scan_en switch between the modes, so their nets are checked free of the func constants
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file [file join $results electrical.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim [read_file [file join $results electrical.rpt]]] ne ""} {
  error "slew, load or fanout limits are broken, see [file join $results electrical.rpt]"
}
