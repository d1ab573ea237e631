# cells that the kit update bans, rebuilt from allowed cells of the same threshold voltage

proc kit_master {name vt} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no cell ${name}_ASAP7_75t_$vt"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# a new cell where the old one stood, with its pins joined as given by pin-net pairs
proc place_rebuilt {block master name location orient connections} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# The full adder's outputs are inverted (CON is the inverted majority, SN the inverted sum), so the carry
# becomes an AOI222 over the three input pairs and the sum an XOR followed by an XNOR. An output that
# nothing reads gets no cell.
proc rebuild_full_adder {block inst vt} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set a [pin_net $inst A]
  set b [pin_net $inst B]
  set carry_in [pin_net $inst CI]
  set carry [pin_net $inst CON]
  set sum [pin_net $inst SN]
  odb::dbInst_destroy $inst
  set made {}
  if {$carry ne "NULL"} {
    lappend made [place_rebuilt $block [kit_master AOI222xp33 $vt] ${name}_carry $location $orient \
      [list A1 $a A2 $b B1 $b B2 $carry_in C1 $carry_in C2 $a Y $carry]]
  }
  if {$sum ne "NULL"} {
    set half [odb::dbNet_create $block ${name}_half]
    lappend made [place_rebuilt $block [kit_master XOR2xp5 $vt] ${name}_parity $location $orient \
      [list A $a B $b Y $half]]
    lappend made [place_rebuilt $block [kit_master XNOR2xp5 $vt] ${name}_sum $location $orient \
      [list A $half B $carry_in Y $sum]]
  }
  return $made
}

# MAJIxp5 gives the inverted majority, MAJx2 and MAJx3 the majority itself
proc rebuild_majority {block inst vt cell} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set a [pin_net $inst A]
  set b [pin_net $inst B]
  set c [pin_net $inst C]
  set out [pin_net $inst Y]
  odb::dbInst_destroy $inst
  if {$out eq "NULL"} {
    return {}
  }
  return [list [place_rebuilt $block [kit_master $cell $vt] ${name}_majority $location $orient \
    [list A1 $a A2 $b B1 $b B2 $c C1 $c C2 $a Y $out]]]
}

# Replaces every banned instance and returns a dictionary of counts by kind, with the new instances
# under the key made. Inverters and buffers keep their pins, so they change master in place.
proc replace_banned_cells {block} {
  set counts {full_adder 0 majority 0 inverter 0 buffer 0 made {}}
  set swaps {INVxp33 INVx1 INVxp67 INVx1 HB1xp67 BUFx2 HB2xp67 BUFx2 HB3xp67 BUFx3 HB4xp67 BUFx4}
  set made {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL|SRAM)$} $master_name -> cell vt]} {
      continue
    }
    if {$cell eq "FAx1"} {
      lappend made {*}[rebuild_full_adder $block $inst $vt]
      dict incr counts full_adder
    } elseif {$cell eq "MAJIxp5"} {
      lappend made {*}[rebuild_majority $block $inst $vt AOI222xp33]
      dict incr counts majority
    } elseif {$cell in {MAJx2 MAJx3}} {
      lappend made {*}[rebuild_majority $block $inst $vt AO222x2]
      dict incr counts majority
    } elseif {[dict exists $swaps $cell]} {
      if {![$inst swapMaster [kit_master [dict get $swaps $cell] $vt]]} {
        error "[$inst getName] could not change to [dict get $swaps $cell]"
      }
      lappend made $inst
      dict incr counts [expr {[string match INV* $cell] ? "inverter" : "buffer"}]
    }
  }
  dict set counts made $made
  return $counts
}

# instances of cells that the kit update bans, by the derived dont-use patterns
proc banned_instances {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master_name]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# the derived dont-use file names one cell pattern a line, with its reason after it
proc read_dont_use_file {path} {
  set patterns {}
  set in [open $path]
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend patterns [lindex [split $line] 0]
  }
  close $in
  if {[llength $patterns] == 0} {
    error "$path names no cell"
  }
  return $patterns
}

# the cell patterns that the kit update bans, out of the derived dont-use file
proc read_banned_cells {path} {
  set patterns {}
  set in [open $path]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\S+)\s+banned by the kit update} $line -> pattern]} {
      lappend patterns $pattern
    }
  }
  close $in
  if {[llength $patterns] == 0} {
    error "$path bans no cell"
  }
  return $patterns
}

# wire values for estimates, with the update's capacitance
proc set_kit_wire_values {layer_rc} {
  source $layer_rc
  # clock nets go on M5, as in the frozen flow
  set_wire_rc -clock -layer M5
}

# Global routing goes on past overflow, so the congestion total is read from its log and detailed
# routing starts only from a clean global route.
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

# the wires of every signal and clock net, so that the router starts afresh
proc destroy_signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# new and changed cells are placed with every other cell held where it stands
proc legalize_changed {block changed} {
  set free {}
  foreach inst $changed {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc router_markers {report} {
  set in [open $report]
  set markers [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $markers
}

# The frozen scripts extract with the kit's rules. Sourced after this, they extract with the update's.
proc use_kit_extraction_rules {rules} {
  rename extract_parasitics kit_base_extract_parasitics
  proc extract_parasitics {args} [string map [list @RULES@ [list $rules]] {
    set index [lsearch -exact $args -ext_model_file]
    if {$index < 0} {
      error "extraction without a rules file"
    }
    lset args [expr {$index + 1}] @RULES@
    kit_base_extract_parasitics {*}$args
  }]
}

# master of every instance by name, to find what a later step added or resized
proc instance_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_since {block masters} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Hold repair shifts placed neighbours to make room for its buffers, clock buffers among them, so every cell
# on a clock net is locked while repair runs and the frozen clock tree keeps its places.
proc lock_clock_network {block} {
  set locked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  if {[llength $locked] == 0} {
    error "no placed cell on a clock net"
  }
  return $locked
}

proc release_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
