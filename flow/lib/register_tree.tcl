proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc tree_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [tree_master $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net takes its driver's name with a suffix, since a netlist cannot give a wire and a cell one name
proc tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# items are {key x y}; balanced groups of at most size, cut along the wider side each time, and where span is
# given, cut again until no group is wider or taller than it
proc bisect_groups {items size {span ""}} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span ne "" && $count > 1 && max($wide, $tall) > $span} {
    set parts [expr {max($parts, 2)}]
  }
  if {$parts <= 1} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set left_parts [expr {$parts / 2}]
  set cut [expr {($count * $left_parts + $parts / 2) / $parts}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [bisect_groups [lrange $sorted $cut end] $size $span]]
}

proc items_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc iterm_item {iterm} {
  return [list $iterm {*}[instance_centre [$iterm getInst]]]
}

# west strip, channels or east column, by the lanes' outer edges in database units
proc point_region {x west east} {
  if {$x < $west} {
    return west
  }
  if {$x > $east} {
    return east
  }
  return channel
}

# The registers of a clock, each set under one clock gate or free, and the gates' own clock pins.
# A clock gate's output must reach registers alone.
proc clock_sink_sets {clock_net} {
  set sets {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        if {![is_flop [[$sink getInst] getMaster]]} {
          error "[[$sink getInst] getName] under [$inst getName] is no register"
        }
        dict lappend sets [$inst getName] $sink
      }
    } elseif {[is_flop $master]} {
      dict lappend sets "" $iterm
    } else {
      error "[$inst getName] ([$master getName]) on the clock net is neither a register nor a clock gate"
    }
  }
  return $sets
}

# Builds the tree of one clock below a root buffer at the clock pin and returns {region {head ...}}, where a head
# is {instance leaves}. Every register hangs from a leaf buffer, every leaf from a branch head, and every head sits
# at the same depth of its region's trunk. A gate whose leaves fall into several head clusters is cloned.
proc build_register_tree {clock settings west east} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock] getNet]
  set leaf_size [dict get $settings leaf_size]
  set head_size [dict get $settings head_size]
  set trunk_size [dict get $settings trunk_size]
  set leaf_cell [dict get $settings leaf_cell]
  set free_head_cell [dict get $settings free_head_cell]
  set trunk_cell [dict get $settings trunk_cell]
  set repeater_cell [dict get $settings repeater_cell]
  set repeater_length [expr {[dict get $settings repeater_length] * $dbu}]
  set trunk_span [expr {[dict get $settings trunk_span] * $dbu}]
  set leaf_span [expr {[dict get $settings leaf_span] * $dbu}]
  set head_span [expr {[dict get $settings head_span] * $dbu}]

  # leaves and heads
  set heads {}
  set leaf_count 0
  set free_count 0
  dict for {gate sinks} [clock_sink_sets $clock_net] {
    # a head never drives registers of two regions
    set by_region {}
    foreach iterm $sinks {
      set item [iterm_item $iterm]
      dict lappend by_region [point_region [lindex $item 1] $west $east] $item
    }
    set item_sets [dict values $by_region]
    set clone 0
    foreach items $item_sets {
      set leaves [bisect_groups $items $leaf_size $leaf_span]
      set leaf_items {}
      set index 0
      foreach leaf $leaves {
        lappend leaf_items [list $index {*}[items_centre $leaf]]
        incr index
      }
      foreach group [bisect_groups $leaf_items $head_size $head_span] {
        lassign [items_centre $group] x y
        if {$gate eq ""} {
          set head [tree_cell clock_branch_${clock}_$free_count $free_head_cell $x $y]
          incr free_count
          set head_out [tree_net [$head getName]]
          [$head findITerm Y] connect $head_out
          set head_in [$head findITerm A]
        } elseif {$clone == 0} {
          set head [$block findInst $gate]
          $head setLocation [expr {round($x)}] [expr {round($y)}]
          set head_out [[$head findITerm GCLK] getNet]
          set head_in [$head findITerm CLK]
        } else {
          set original [$block findInst $gate]
          set head [tree_cell ${gate}_clone$clone [[$original getMaster] getName] $x $y]
          foreach pin {ENA SE} {
            [$head findITerm $pin] connect [[$original findITerm $pin] getNet]
          }
          [$head findITerm CLK] connect $clock_net
          set head_out [tree_net [$head getName]]
          [$head findITerm GCLK] connect $head_out
          set head_in [$head findITerm CLK]
        }
        incr clone
        set leaf_insts {}
        foreach leaf_item $group {
          set leaf [lindex $leaves [lindex $leaf_item 0]]
          set buffer [tree_cell clock_leaf_${clock}_$leaf_count $leaf_cell [lindex $leaf_item 1] [lindex $leaf_item 2]]
          incr leaf_count
          set leaf_net [tree_net [$buffer getName]]
          [$buffer findITerm A] connect $head_out
          [$buffer findITerm Y] connect $leaf_net
          foreach item $leaf {
            move_pin [lindex $item 0] $leaf_net
          }
          lappend leaf_insts $buffer
        }
        dict lappend heads [point_region $x $west $east] [list $head $leaf_insts $head_in]
      }
    }
  }

  # the root at the clock pin
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root_x [expr {max([$pin_box xMin], [dict get $settings core_margin] * $dbu)}]
  set root_y [$pin_box yMin]
  set root [tree_cell clock_root_$clock [dict get $settings root_cell] $root_x $root_y]
  set root_out [tree_net [$root getName]]
  [$root findITerm Y] connect $root_out

  # trunk of each region, then repeaters from the root to the region's first trunk buffer
  set result {}
  set starts {}
  dict for {region region_heads} $heads {
    set nodes [lmap head $region_heads {iterm_item [lindex $head 2]}]
    set level 0
    while {[llength $nodes] > 1 || $level == 0} {
      set next {}
      set index 0
      # the last level drives the heads' clock pins, so its nets are kept short for their slew
      set span [expr {$level == 0 ? $trunk_span : ""}]
      foreach group [bisect_groups $nodes $trunk_size $span] {
        lassign [items_centre $group] x y
        set buffer [tree_cell clock_trunk_${clock}_${region}_${level}_$index $trunk_cell $x $y]
        set net [tree_net [$buffer getName]]
        [$buffer findITerm Y] connect $net
        foreach item $group {
          move_pin [lindex $item 0] $net
        }
        lappend next [iterm_item [$buffer findITerm A]]
        incr index
      }
      set nodes $next
      incr level
    }
    lassign [lindex $nodes 0] start x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set repeaters [expr {int($distance / $repeater_length)}]
    set net $root_out
    for {set step 1} {$step <= $repeaters} {incr step} {
      set share [expr {double($step) / ($repeaters + 1)}]
      set along [expr {$share * $distance}]
      set run_x [expr {abs($x - $root_x)}]
      if {$along <= $run_x} {
        set at_x [expr {$root_x + ($x > $root_x ? $along : -$along)}]
        set at_y $root_y
      } else {
        set at_x $x
        set at_y [expr {$root_y + ($y > $root_y ? 1 : -1) * ($along - $run_x)}]
      }
      set repeater [tree_cell clock_repeater_${clock}_${region}_$step $repeater_cell $at_x $at_y]
      [$repeater findITerm A] connect $net
      set net [tree_net [$repeater getName]]
      [$repeater findITerm Y] connect $net
    }
    move_pin $start $net
    dict set result $region [lmap head $region_heads {lrange $head 0 1}]
    dict set starts $region [$start getInst]
  }
  [$root findITerm A] connect $clock_net
  return [list $result $starts $root]
}

# A point at a share of the way along the path from one point to another, across first and then up or down, as a
# channel trunk runs.
proc path_point {from_x from_y to_x to_y share} {
  set run_x [expr {abs($to_x - $from_x)}]
  set along [expr {$share * ($run_x + abs($to_y - $from_y))}]
  if {$along <= $run_x} {
    return [list [expr {$from_x + ($to_x > $from_x ? $along : -$along)}] $from_y]
  }
  return [list $to_x [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run_x)}]]
}

# Splits the long nets of a region's upper trunk levels by repeaters. The upper levels join groups that lie far
# apart in the channels, and a star net of 150 to 350 um from one buffer ends with a slew of 100 ps or more at every
# corner. Every sink of a level gets the same number of repeaters, evenly spaced along its own path, so that the
# heads keep one depth, and no driver is left farther than the repeater length from its sinks.
proc repeat_trunk_levels {clock region repeater_cell repeater_length} {
  set block [ord::get_db_block]
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_trunk_${clock}_${region}_(\\d+)_\\d+$" [$inst getName] -> level] && $level > 0} {
      dict lappend levels $level $inst
    }
  }
  set count 0
  dict for {level insts} $levels {
    set reach 0.0
    foreach inst $insts {
      lassign [instance_centre $inst] x y
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [instance_centre [$iterm getInst]] sink_x sink_y
          set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
        }
      }
    }
    set repeaters [expr {int(ceil(double($reach) / $repeater_length)) - 1}]
    if {$repeaters < 1} {
      continue
    }
    foreach inst $insts {
      lassign [instance_centre $inst] x y
      set trunk_net [[$inst findITerm Y] getNet]
      set sinks {}
      foreach iterm [$trunk_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      foreach sink $sinks {
        lassign [instance_centre [$sink getInst]] sink_x sink_y
        set net $trunk_net
        for {set step 1} {$step <= $repeaters} {incr step} {
          lassign [path_point $x $y $sink_x $sink_y [expr {double($step) / ($repeaters + 1)}]] at_x at_y
          set repeater [tree_cell clock_repeater_${clock}_${region}_level${level}_$count $repeater_cell $at_x $at_y]
          incr count
          [$repeater findITerm A] connect $net
          set net [tree_net [$repeater getName]]
          [$repeater findITerm Y] connect $net
        }
        move_pin $sink $net
      }
    }
  }
  return $count
}

# the worst slew, over every scene, at the loads of a cell's outputs
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc branch_slew {inst leaves} {
  return [tcl::mathfunc::max [output_slew $inst] {*}[lmap leaf $leaves {output_slew $leaf}]]
}

# A choice of cells that keeps every slew of the branch within the tree's limit wins over one that does not, and
# among those that do not, the smaller slew wins, so that a delay match never costs the slew limit at SS.
proc slew_rank {slew limit} {
  return [expr {$slew <= $limit ? 0.0 : $slew}]
}

# trials are {slew_rank gap ...}, the slew's rank first
proc ranks_before {trial best} {
  lassign $trial trial_slew trial_gap
  lassign $best best_slew best_gap
  if {$trial_slew != $best_slew} {
    return [expr {$trial_slew < $best_slew}]
  }
  return [expr {$trial_gap < $best_gap}]
}

# mean arrival over a head's registers, midway between early and late
proc head_arrival {head clock scene} {
  set sum 0.0
  set count 0
  foreach leaf [lindex $head 1] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sum [expr {$sum + [midway_arrival [get_pins "[[$iterm getInst] getName]/CLK"] $clock $scene]}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

proc swap_cell {inst master_name} {
  $inst swapMaster [tree_master $master_name]
}

# Sizes each head and its leaves, one pair of cells for the whole branch, so that its arrival comes closest to the
# region's median, in rounds.
proc balance_heads {heads clock scene gate_cells free_cells leaf_cells rounds slew_limit} {
  set report {}
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [lmap head $heads {head_arrival $head $clock $scene}]
    set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    foreach head $heads arrival $arrivals {
      lassign $head inst leaves
      set cells [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_cells : $free_cells}]
      set best [list [slew_rank [branch_slew $inst $leaves] $slew_limit] [expr {abs($arrival - $target)}] \
        [[$inst getMaster] getName] [[[lindex $leaves 0] getMaster] getName]]
      foreach head_cell $cells {
        foreach leaf_cell $leaf_cells {
          swap_cell $inst $head_cell
          foreach leaf $leaves {
            swap_cell $leaf $leaf_cell
          }
          set trial [list [slew_rank [branch_slew $inst $leaves] $slew_limit] \
            [expr {abs([head_arrival $head $clock $scene] - $target)}] $head_cell $leaf_cell]
          if {[ranks_before $trial $best]} {
            set best $trial
          }
        }
      }
      swap_cell $inst [lindex $best 2]
      foreach leaf $leaves {
        swap_cell $leaf [lindex $best 3]
      }
    }
    set arrivals [lmap head $heads {head_arrival $head $clock $scene}]
    lappend report [format "round %d: target %.1f, heads %.1f to %.1f" $round $target \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $report
}

# output pin of a branch head
proc head_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [get_pins [$inst getName]/GCLK]
  }
  return [get_pins [$inst getName]/Y]
}

# the heads below a trunk buffer
proc heads_below {inst head_names} {
  set found {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set child [$load getInst]
          if {[dict exists $head_names [$child getName]]} {
            lappend found $child
          } else {
            lappend next $child
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Sizes the trunk buffers of a region from its start down, each so that the mean arrival at the leaf outputs
# below it comes closest to the region's median, since the bisection leaves trunk wires of unequal length and a
# large gate's clone is slower than a small gate.
proc balance_trunk {clock region heads scene trunk_cells slew_limit} {
  set block [ord::get_db_block]
  set head_names {}
  foreach head $heads {
    dict set head_names [[lindex $head 0] getName] 1
  }
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_trunk_${clock}_${region}_(\\d+)_\\d+$" [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  set leaves_of {}
  foreach head $heads {
    dict set leaves_of [[lindex $head 0] getName] [lindex $head 1]
  }
  set arrivals [lmap head $heads {leaf_mean [lindex $head 1] $clock $scene}]
  set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set below [heads_below $inst $head_names]
      set best ""
      foreach cell $trunk_cells {
        swap_cell $inst $cell
        set sum 0.0
        foreach head $below {
          set sum [expr {$sum + [leaf_mean [dict get $leaves_of [$head getName]] $clock $scene]}]
        }
        set trial [list [slew_rank [output_slew $inst] $slew_limit] [expr {abs($sum / [llength $below] - $target)}] $cell]
        if {$best eq "" || [ranks_before $trial $best]} {
          set best $trial
        }
      }
      swap_cell $inst [lindex $best 2]
    }
  }
  set arrivals [lmap head $heads {leaf_mean [lindex $head 1] $clock $scene}]
  return [format "trunk: target %.1f, leaf outputs %.1f to %.1f" $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc leaf_mean {leaves clock scene} {
  set sum 0.0
  foreach leaf $leaves {
    set sum [expr {$sum + [midway_arrival [get_pins [$leaf getName]/Y] $clock $scene]}]
  }
  return [expr {$sum / [llength $leaves]}]
}

proc region_leaf_mean {heads clock scene} {
  set leaves {}
  foreach head $heads {
    lappend leaves {*}[lindex $head 1]
  }
  return [leaf_mean $leaves $clock $scene]
}

# Resizes the delay cells in front of a region, one at a time, each to the cell that leaves the smaller of the
# region's gaps to the reference region at SS and FF, since cells and wire scale differently between corners. A
# delay cell shifts the whole region, so the gap is read at the region's first trunk buffer.
proc balance_region_delay {clock region heads start reference_heads cells scenes} {
  set block [ord::get_db_block]
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match "clock_delay_${clock}_${region}*" [$inst getName]]} {
      lappend delays $inst
    }
  }
  set start_pin [get_pins [$start getName]/A]
  set targets {}
  foreach scene $scenes {
    set gap [expr {[region_leaf_mean $reference_heads $clock $scene] - [region_leaf_mean $heads $clock $scene]}]
    dict set targets $scene [expr {[midway_arrival $start_pin $clock $scene] + $gap}]
  }
  set before [dict map {scene target} $targets {expr {[midway_arrival $start_pin $clock $scene] - $target}}]
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $delays {
      set best_cell [[$inst getMaster] getName]
      set best_gap ""
      foreach cell [concat [list $best_cell] $cells] {
        swap_cell $inst $cell
        set gap [tcl::mathfunc::max {*}[lmap scene $scenes {
          expr {abs([midway_arrival $start_pin $clock $scene] - [dict get $targets $scene])}
        }]]
        if {$best_gap eq "" || $gap < $best_gap} {
          set best_gap $gap
          set best_cell $cell
        }
      }
      swap_cell $inst $best_cell
    }
  }
  set after [dict map {scene target} $targets {expr {[midway_arrival $start_pin $clock $scene] - $target}}]
  return [format "%d delay cells, from the reference %s before, %s after" [llength $delays] \
    [join [lmap {scene value} $before {format "%s %+.1f" $scene $value}] {, }] \
    [join [lmap {scene value} $after {format "%s %+.1f" $scene $value}] {, }]]
}

# the same cell in another threshold voltage, which keeps its footprint and pins
proc vt_variants {master_name vts} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
    error "$master_name has no threshold voltage in its name"
  }
  return [lmap vt $vts {string cat $stem $vt}]
}

# the branch heads of a routed tree, {clock {region {{head leaves} ...}}}, found by their names and cells
proc routed_heads {west east} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$inst findITerm CLK] getNet]
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match clock_branch_* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    # the trunk buffer that drives a head names its clock and region
    set clock ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^clock_trunk_(clk_[a-z]+)_([a-z]+)_} [[$iterm getInst] getName] -> name region]} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      error "[$inst getName] hangs from no trunk buffer"
    }
    set leaves {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
    dict lappend found $clock [list $region $inst $leaves]
  }
  set heads {}
  dict for {clock entries} $found {
    foreach entry $entries {
      lassign $entry region inst leaves
      dict update heads $clock regions {
        dict lappend regions $region [list $inst $leaves]
      }
    }
  }
  return $heads
}

# Levels the branches of a region on routed wires by threshold voltage alone, the trunk from its start down and
# then each head with its leaves, so that no cell moves and no wire changes. A branch is judged at FF and at SS,
# where delays run about twice as long, since threshold voltages scale differently between corners.
proc branch_gap {head clock targets} {
  set gaps {}
  dict for {scene target} $targets {
    set weight [expr {$scene eq "slow" ? 0.5 : 1.0}]
    lappend gaps [expr {$weight * abs([head_arrival $head $clock $scene] - $target)}]
  }
  return [tcl::mathfunc::max {*}$gaps]
}

proc branches_gap {heads clock targets} {
  set gaps {}
  dict for {scene target} $targets {
    set weight [expr {$scene eq "slow" ? 0.5 : 1.0}]
    lappend gaps [expr {$weight * abs([mean [lmap head $heads {head_arrival $head $clock $scene}]] - $target)}]
  }
  return [tcl::mathfunc::max {*}$gaps]
}

proc level_branches_by_vt {clock region heads scenes vts slew_limit} {
  set block [ord::get_db_block]
  set targets {}
  set before {}
  foreach scene $scenes {
    set arrivals [lmap head $heads {head_arrival $head $clock $scene}]
    dict set targets $scene [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    lappend before [format "%s %.1f to %.1f" $scene [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }

  # trunk
  set head_of {}
  foreach head $heads {
    dict set head_of [[lindex $head 0] getName] $head
  }
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_trunk_${clock}_${region}_(\\d+)_\\d+$" [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set below [lmap head [heads_below $inst $head_of] {dict get $head_of [$head getName]}]
      set best ""
      foreach cell [vt_variants [[$inst getMaster] getName] $vts] {
        swap_cell $inst $cell
        set trial [list [slew_rank [output_slew $inst] $slew_limit] [branches_gap $below $clock $targets] $cell]
        if {$best eq "" || [ranks_before $trial $best]} {
          set best $trial
        }
      }
      swap_cell $inst [lindex $best 2]
    }
  }

  # heads and their leaves, one threshold voltage for all leaves of a head
  foreach head $heads {
    lassign $head inst leaves
    set head_cell [[$inst getMaster] getName]
    set leaf_cell [[[lindex $leaves 0] getMaster] getName]
    set best ""
    foreach trial_head [vt_variants $head_cell $vts] {
      foreach trial_leaf [vt_variants $leaf_cell $vts] {
        swap_cell $inst $trial_head
        foreach leaf $leaves {
          swap_cell $leaf $trial_leaf
        }
        set trial [list [slew_rank [branch_slew $inst $leaves] $slew_limit] [branch_gap $head $clock $targets] \
          $trial_head $trial_leaf]
        if {$best eq "" || [ranks_before $trial $best]} {
          set best $trial
        }
      }
    }
    swap_cell $inst [lindex $best 2]
    foreach leaf $leaves {
      swap_cell $leaf [lindex $best 3]
    }
  }
  set after {}
  foreach scene $scenes {
    set arrivals [lmap head $heads {head_arrival $head $clock $scene}]
    lappend after [format "%s %.1f to %.1f" $scene [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return "branches [join $before {, }] before, [join $after {, }] after"
}
