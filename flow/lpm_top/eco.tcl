source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set scenes [dict keys $timing_scenes]
set extraction_rules [file join $platform_dir rcx_patterns.rules]

proc scene_slacks {scenes} {
  set slacks {}
  foreach scene $scenes {
    foreach side {max min} {
      dict set slacks [list $scene [dict get {max setup min hold} $side]] [scene_slack $scene $side]
    }
  }
  return $slacks
}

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

# timing before, on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $results before.spef]
read_spef [file join $results before.spef]
set slacks_before [scene_slacks $scenes]
report_scene_slacks [file join $results slack_before.rpt] $scenes
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > [file join $results timing_before.rpt]

# setup repair by sizing and threshold swaps, which keep the edit to a few cells
# sign-off's extraction read paths of the routed top up to 7.7 ps better and 5.5 ps worse than this one, so the
# repair keeps 10 ps in hand
set setup_margin 10
remove_fillers
set places_before [cell_places $block]
set pins_before [net_pins $block]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,vt_swap"

# hold repair
# it also pads ends that meet its margin narrowly, which took 1,568 buffers on the first routed top with no end
# under the margin, and 1,863 cells on a later one for a single end at 9.9 ps, so it runs only where an end is
# under 3 ps; sign-off read the routed top's hold within 1 ps of this extraction
set hold_trigger 3
set hold_short 0
foreach scene $scenes {
  if {[scene_slack $scene min] < $hold_trigger} {
    set hold_short 1
  }
}
if {$hold_short} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}
report_scene_slacks [file join $results slack_repaired.rpt] $scenes

# place the new and resized cells with every other cell held where it stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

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

# timing after, on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $results $design.spef]
read_spef [file join $results $design.spef]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] $scenes
tee -file [file join $results summary.rpt] {report_design_area}
set slacks_after [scene_slacks $scenes]
set summary [open [file join $results eco.rpt] w]
puts $summary "scene check  before   after"
dict for {key before} $slacks_before {
  puts $summary [format "%-5s %-5s %7.1f %7.1f" {*}$key $before [dict get $slacks_after $key]]
}
puts $summary [format "cells: %d added, %d resized, %d removed, %d moved; nets rewired: %d" \
  {*}[dict values $counts] [dict size $touched]]
close $summary
puts [read_file [file join $results eco.rpt]]

set misses {}
dict for {key slack} $slacks_after {
  if {$slack < 0} {
    lappend misses [format "%s %s %.1f ps" {*}$key $slack]
  }
}
if {[llength $misses] > 0} {
  error "timing still misses after the ECO: [join $misses {, }]"
}
# test_mode and scan_en switch between the modes, so their nets are checked free of the func constants
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file [file join $results electrical.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim [read_file [file join $results electrical.rpt]]] ne ""} {
  error "slew, load or fanout limits are broken, see [file join $results electrical.rpt]"
}
