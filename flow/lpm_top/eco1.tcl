source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join $flow_dir lib kit_eco.tcl]
source [file join $flow_dir lib functional_eco.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(START_DB)
set block [ord::get_db_block]
set keepout [keepout_box]
set results $::env(RESULTS_DIR)
set scenes [dict keys $timing_scenes]
set banned [read_banned_cells $::env(KIT_DONT_USE)]

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_kit_wire_values $::env(LAYER_RC)
set_dont_use [concat $dont_use $banned]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the patch adds to each bridge a reset synchronizer of the far domain's pin and a register after it, and
# gates the release with both
# released <= side & (released | flush_done & far & far_seen) equals the old input ANDed with
# (released | far & far_seen), so the old input cone stays as it is and three gates follow it
proc add_far_sync {block bridge far_bridge} {
  set released [find_inst $block "$bridge.released\$_DFF_P_"]
  set own_first [find_inst $block "$bridge.u_sync.sync_stage\[0\]\$_DFF_PP0_"]
  set own_hold [find_inst $block "$bridge.u_sync.hold_stage\[0\]\$_DFF_P_"]
  set far_first [find_inst $block "$far_bridge.u_sync.sync_stage\[0\]\$_DFF_PP0_"]

  set clock [pin_net $released CLK]
  set tie_high [pin_net $own_first D]
  set set_high [pin_net $own_first SETN]
  set far_clear [pin_net $far_first RESETN]
  set scan_enable [pin_net $own_hold SE]
  set scan_in [pin_net $released SI]
  set old_input [pin_net $released D]
  set released_n [pin_net $released QN]
  set test_mode [[$block findBTerm test_mode] getNet]
  set prefix "$bridge.u_far_sync"

  # synchronizer, cleared at once by the far pin
  foreach name {first_n first second_n second hold0_n hold0 hold1_n hold1 far far_seen_n far_seen
                far_both_n release_term new_input scan_next} {
    set net($name) [new_net $block "${prefix}_eco_$name"]
  }
  set cells {}
  lappend cells [add_cell $block {DFFASRHQNx1 R} "$prefix.sync_stage\[0\]\$_DFF_PP0_" $released \
    [list CLK $clock D $tie_high RESETN $far_clear SETN $set_high QN $net(first_n)]]
  lappend cells [add_cell $block {INVx1 R} "${prefix}_eco_first_inv" $released [list A $net(first_n) Y $net(first)]]
  lappend cells [add_cell $block {DFFASRHQNx1 R} "$prefix.sync_stage\[1\]\$_DFF_PP0_" $released \
    [list CLK $clock D $net(first) RESETN $far_clear SETN $set_high QN $net(second_n)]]
  lappend cells [add_cell $block {INVx1 R} "${prefix}_eco_second_inv" $released [list A $net(second_n) Y $net(second)]]

  # plain stages, scanned ahead of the release register
  lappend cells [add_cell $block {SDFHx1 R} "$prefix.hold_stage\[0\]\$_DFF_P_" $released \
    [list CLK $clock D $net(second) SE $scan_enable SI $scan_in QN $net(hold0_n)]]
  lappend cells [add_cell $block {INVx1 R} "${prefix}_eco_hold0_inv" $released [list A $net(hold0_n) Y $net(hold0)]]
  lappend cells [add_cell $block {SDFHx1 R} "$prefix.hold_stage\[1\]\$_DFF_P_" $released \
    [list CLK $clock D $net(hold0) SE $scan_enable SI $net(hold0_n) QN $net(hold1_n)]]
  lappend cells [add_cell $block {INVx1 R} "${prefix}_eco_hold1_inv" $released [list A $net(hold1_n) Y $net(hold1)]]
  lappend cells [add_cell $block {OR2x2 R} "${prefix}_eco_far_or" $released [list A $net(hold1) B $test_mode Y $net(far)]]
  # named as synthesis names it, which reads test_mode as a synchronous set
  lappend cells [add_cell $block {SDFHx1 R} "$bridge.far_seen\$_SDFF_PP1_" $released \
    [list CLK $clock D $net(far) SE $scan_enable SI $net(hold1_n) QN $net(far_seen_n)]]
  lappend cells [add_cell $block {INVx1 R} "${prefix}_eco_seen_inv" $released [list A $net(far_seen_n) Y $net(far_seen)]]

  # release term: released | far & far_seen, from the release register's inverted output
  lappend cells [add_cell $block {NAND2x1 R} "${prefix}_eco_both_nand" $released \
    [list A $net(far) B $net(far_seen) Y $net(far_both_n)]]
  lappend cells [add_cell $block {NAND2x1 R} "${prefix}_eco_release_nand" $released \
    [list A $released_n B $net(far_both_n) Y $net(release_term)]]
  lappend cells [add_cell $block {AND2x2 R} "${prefix}_eco_release_and" $released \
    [list A $old_input B $net(release_term) Y $net(new_input)]]
  [$released findITerm D] disconnect
  [$released findITerm D] connect $net(new_input)

  # the chain runs through the three new registers and an inverter, so every later register keeps its polarity
  lappend cells [add_cell $block {INVx1 R} "${prefix}_eco_scan_inv" $released [list A $net(far_seen_n) Y $net(scan_next)]]
  [$released findITerm SI] disconnect
  [$released findITerm SI] connect $net(scan_next)

  return $cells
}

# the chain files after the edit: the three registers stand ahead of each release register, with the parity of
# inversions ahead of each, and every later register's parity unchanged by the extra inverter
proc write_chains {in_path out_path bridges} {
  set in [open $in_path]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set chains {}
  set current -1
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
      incr current
      dict set chains $current header [join [lrange $fields 0 3]]
      dict set chains $current flops {}
      continue
    }
    dict with chains $current {
      lappend flops [lrange $fields 1 2]
    }
  }
  set out [open $out_path w]
  set inserted 0
  dict for {index chain} $chains {
    set flops {}
    foreach flop [dict get $chain flops] {
      lassign $flop name parity
      foreach bridge $bridges {
        if {$name eq "$bridge.released\$_DFF_P_"} {
          lappend flops [list "$bridge.u_far_sync.hold_stage\[0\]\$_DFF_P_" $parity]
          lappend flops [list "$bridge.u_far_sync.hold_stage\[1\]\$_DFF_P_" [expr {1 - $parity}]]
          lappend flops [list "$bridge.far_seen\$_SDFF_PP1_" $parity]
          incr inserted 3
        }
      }
      lappend flops [list $name $parity]
    }
    puts $out "[dict get $chain header] [llength $flops]"
    set position 0
    foreach flop $flops {
      puts $out "$position [lindex $flop 0] [lindex $flop 1]"
      incr position
    }
  }
  close $out
  if {$inserted != 3 * [llength $bridges]} {
    error "$inserted registers placed in the chain files, [expr {3 * [llength $bridges]}] expected"
  }
}

# timing before, on the start database's wires extracted with the update's rules
remove_fillers
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results before.spef]
read_spef [file join $results before.spef]
report_scene_slacks [file join $results slack_before.rpt] $scenes

# the edit, with the router tracking every net that it changes
global_route -start_incremental
set places_before [cell_places $block]
set pins_before [net_pins $block]
set new_cells [concat [add_far_sync $block u_rst_core u_rst_mgmt] [add_far_sync $block u_rst_mgmt u_rst_core]]
write_chains $::env(START_CHAINS) [file join $results chains.txt] {u_rst_core u_rst_mgmt}
legalize_changed $block $new_cells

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
foreach inst $new_cells {
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach side {max min} {
    report_checks -path_delay $side -from [get_cells $name] -format end -digits 1 >> $paths
    report_checks -path_delay $side -to [get_cells $name] -format end -digits 1 >> $paths
  }
}
foreach bridge {u_rst_core u_rst_mgmt} {
  foreach side {max min} {
    report_checks -path_delay $side -to [get_cells $bridge.released\$_DFF_P_] -format end -digits 1 >> $paths
  }
}
tee -file [file join $results summary.rpt] {report_design_area}
set summary [open [file join $results eco1.rpt] w]
puts $summary [format "cells: %d added, %d removed, %d resized, %d moved; %d nets routed again" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $rerouted]
close $summary
foreach report {eco1.rpt slack_before.rpt slack.rpt} {
  puts [read_file [file join $results $report]]
}

# test_mode and scan_en switch between the modes, so their nets are checked free of the func constants
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file [file join $results electrical.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim [read_file [file join $results electrical.rpt]]] ne ""} {
  error "slew, load or fanout limits are broken, see [file join $results electrical.rpt]"
}
