proc to_microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {micron_value} {
  return [expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_to_step {value step {mode nearest}} {
  set units [expr {double($value) / $step}]
  switch $mode {
    up {set count [expr {ceil($units - 1e-6)}]}
    down {set count [expr {floor($units + 1e-6)}]}
    default {set count [expr {round($units)}]}
  }
  return [expr {round($count) * $step}]
}

proc layer_pitch {name} {
  return [to_microns [[[ord::get_db_tech] findLayer $name] getPitch]]
}

proc strap_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

proc lane_instances {count} {
  set block [ord::get_db_block]
  set lanes {}
  for {set lane 0} {$lane < $count} {incr lane} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
      error "lane instance u_lane$lane is missing"
    }
    lappend lanes $inst
  }
  return $lanes
}

proc track_origin {layer_name horizontal} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "$layer_name has no tracks"
  }
  if {$horizontal} {
    return [to_microns [lindex [$grid getGridY] 0]]
  }
  return [to_microns [lindex [$grid getGridX] 0]]
}

# pins go on tracks of their layer, from start along the edge, one pitch apart
proc place_edge_pins {names edge start pitch layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set horizontal [expr {$edge in {west east}}]
  set origin [track_origin $layer $horizontal]
  set track [layer_pitch $layer]
  set position [expr {$origin + [snap_to_step [expr {$start - $origin}] $track up]}]
  set step [snap_to_step $pitch $track up]
  set width [to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list [to_microns [$die xMax]] $position]}
      south {set location [list $position 0]}
      north {set location [list $position [to_microns [$die yMax]]]}
    }
    # 84 nm is the shortest pin of the layer's width that meets the minimum area of M4 and M5
    if {$horizontal} {
      set size [list 0.084 $width]
    } else {
      set size [list $width 0.084]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return [expr {$position - $step}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc bit_names {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc check_keepout {box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set x0 [to_dbu $x0]
  set y0 [to_dbu $y0]
  set x1 [to_dbu $x1]
  set y1 [to_dbu $y1]
  set faults {}
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend faults "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend faults "instance [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlaps $sbox $x0 $y0 $x1 $y1]} {
          lappend faults "[$net getName] shape on [[$sbox getTechLayer] getName]"
        }
      }
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[$obox xMin] <= $x0 && [$obox yMin] <= $y0 && [$obox xMax] >= $x1 && [$obox yMax] >= $y1} {
      lappend blocked [[$obox getTechLayer] getName]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend faults "no obstruction on [$layer getName]"
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {![$blockage isSoft] && [$bbox xMin] <= $x0 && [$bbox yMin] <= $y0 && [$bbox xMax] >= $x1 && [$bbox yMax] >= $y1} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    lappend faults "no placement blockage"
  }
  if {[llength $faults] > 0} {
    error "keep-out broken: [join [lrange $faults 0 19] {; }]"
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
  }
}

