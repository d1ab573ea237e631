source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join $flow_dir lib kit_eco.tcl]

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

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  return $net
}

# a new cell beside an anchor cell, with its pins joined as given by pin-net pairs
# the database keeps a bus bit of a register's name escaped, as the netlist gave it, and the timer matches the
# wires' file to the instances only in that form
proc add_cell {block master name anchor connections} {
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [kit_master {*}$master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    $iterm connect $net
  }
  $inst setOrient [$anchor getOrient]
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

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

# changed cells, and the nets whose pins changed or moved
set places_after [cell_places $block]
set changes {}
dict for {name place} $places_after {
  set master [lindex $place 0]
  if {![dict exists $places_before $name]} {
    dict set changes $name [list added $master]
  } elseif {[lindex [dict get $places_before $name] 0] ne $master} {
    dict set changes $name [list resized "[lindex [dict get $places_before $name] 0] to $master"]
  } elseif {[dict get $places_before $name] ne $place} {
    dict set changes $name [list moved $master]
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    dict set changes $name [list removed [lindex $place 0]]
  }
}
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name change} $changes {
  if {[lindex $change 0] in {resized moved}} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
destroy_wires $block [dict keys $touched]
set counts {added 0 resized 0 removed 0 moved 0}
set listing [open [file join $results changes.rpt] w]
foreach name [lsort [dict keys $changes]] {
  lassign [dict get $changes $name] kind masters
  dict incr counts $kind
  puts $listing "$kind $name $masters"
}
foreach name [lsort [dict keys $touched]] {
  puts $listing "rewired $name"
}
close $listing
puts "changes: $counts, [dict size $touched] nets to route again"

# incremental route of the touched nets
# the router can stop on a pin that it finds no way into on a net that the edit left alone (DRT-1231), so the
# nets that its message names lose their wires too and the route runs once more
global_route -end_incremental -congestion_report_file [file join $results congestion.rpt]
if {[catch {detailed_route -output_drc [file join $results drc.rpt] -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stopped {}
  foreach word [regexp -all -inline {[^\s()',"]+} $message] {
    set word [string trimright $word .:]
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set stopped [$net getName] 1
    }
  }
  if {[dict size $stopped] == 0} {
    error "the router stopped on a pin without access and named no net: $message"
  }
  puts "rewired again after the router's stop: [dict keys $stopped]"
  destroy_wires $block [dict keys $stopped]
  detailed_route -output_drc [file join $results drc.rpt] -verbose 1
}
check_router_drc [file join $results drc.rpt]

# every net with two or more pins carries wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "[llength $open_nets] nets have no wires, [lindex $open_nets 0] first"
}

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
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] [dict size $touched]]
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
