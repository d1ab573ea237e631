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

# Cells added, resized, moved or removed since the places and pins given, and the nets whose pins changed or
# moved, which lose their wires. The listing goes to changes.rpt, and the counts come back.
proc clear_changed_nets {block places_before pins_before results} {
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
  return [list $counts [dict size $touched]]
}

# incremental route of the nets without wires, after which every net with two or more pins must carry wires
# the router can stop on a pin that it finds no way into on a net that the edit left alone (DRT-1231), so the
# nets that its message names lose their wires too and the route runs once more
proc route_changed_nets {block results} {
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
}

# the one cell of a kind that reads every net given
proc only_load {nets kind what} {
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $kind [[$inst getMaster] getName]]} {
      continue
    }
    set on_all 1
    foreach net [lrange $nets 1 end] {
      set shared 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] eq $net} {
          set shared 1
        }
      }
      set on_all [expr {$on_all && $shared}]
    }
    if {$on_all} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != 1} {
    error "[dict size $found] cells of kind $kind read [join [lmap net $nets {$net getName}] { and }], one expected for $what"
  }
  return [lindex [dict values $found] 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}
