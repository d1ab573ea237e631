# the clock gate that drives a flop's clock pin, or free for the clock's own net
proc flop_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return free
}

proc group_centre {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [instance_centre $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# flops ordered gate by gate, the gates up and down vertical strips by their sinks' centre, and each gate's sinks
# by place, so that a chain crosses from one gated branch to the next once
proc gate_ordered_flops {flops gate_strip_width strip_width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups {}
  foreach inst $flops {
    dict lappend groups [flop_gate $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    lassign [group_centre $members] x y
    set strip [expr {int($x / ($gate_strip_width * $dbu))}]
    lappend keyed [list $gate $strip [expr {$strip % 2 ? -$y : $y}]]
  }
  set sorted [lsort -real -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set order {}
  foreach entry $sorted {
    set members [dict get $groups [lindex $entry 0]]
    if {[llength $members] == 1} {
      lappend order {*}$members
    } else {
      lappend order {*}[order_chain $members $strip_width]
    }
  }
  return [list $order [dict size $groups]]
}

# an ordered list of flops cut into chains of equal length, each from its scan input to its scan output port
proc stitch_ordered_chains {order chains buffer_cell {avoid_last {}}} {
  set block [ord::get_db_block]
  set edges [lsort -unique [lmap inst $order {string range [[$inst getMaster] getName] 0 3}]]
  if {[llength $edges] > 1} {
    error "the flops mix clock edges ([join $edges {, }]), which a chain without lockup latches cannot shift"
  }
  set count [llength $chains]
  set total [llength $order]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] in_port out_port
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set part [lrange $order $first $last]

    # no chain ends on a synchronizer's first stage
    set end [expr {[llength $part] - 1}]
    set position $end
    while {$position >= 0 && [matches_any [[lindex $part $position] getName] $avoid_last]} {
      incr position -1
    }
    if {$position < 0} {
      error "every flop of chain $chain matches $avoid_last"
    }
    if {$position != $end} {
      set held [lindex $part $position]
      set part [lreplace $part $position $position]
      lappend part $held
    }

    set previous [[$block findBTerm $in_port] getNet]
    foreach inst $part {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    set out_term [$block findBTerm $out_port]
    set out_net [$out_term getNet]
    set loads 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      $out_term disconnect
      set out_net [odb::dbNet_create $block "[regsub -all {[][]} $out_port _]chain"]
      $out_term connect $out_net
    } else {
      foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[connected_pins $driver] == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer_[regsub -all {\D} $out_port {}]"]
    lassign [instance_centre [lindex $part end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lappend orders [list $in_port $out_port $part]
  }
  return $orders
}

# the branch head above a flop once the register tree stands: the cell that drives its leaf buffer
proc flop_head {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      set input [[$leaf findITerm A] getNet]
      foreach driver [$input getITerms] {
        if {[$driver isOutputSignal]} {
          return [[$driver getInst] getName]
        }
      }
    }
  }
  return free
}

# Stitches the chains again once the tree stands, head by head and by place within a head's flops, so that a
# chain crosses from one branch to another once per head; ports, clocks and lengths stay as placement made them.
proc restitch_by_head {chains_by_clock gate_strip_width strip_width buffer_cell avoid_last} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach inst [scan_flops] {
    [$inst findITerm SI] disconnect
  }
  set orders {}
  dict for {clock entry} $chains_by_clock {
    lassign $entry flops chains
    set groups {}
    foreach inst $flops {
      dict lappend groups [flop_head $inst] $inst
    }
    set keyed {}
    dict for {head members} $groups {
      lassign [group_centre $members] x y
      set strip [expr {int($x / ($gate_strip_width * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
      lappend keyed [list $head $strip [expr {$strip % 2 ? -$y : $y}]]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      set members [dict get $groups [lindex $entry 0]]
      lappend order {*}[expr {[llength $members] > 1 ? [order_chain $members $strip_width] : $members}]
    }
    puts "scan order again: [llength $flops] $clock flops under [dict size $groups] heads"
    set orders [concat $orders [stitch_ordered_chains $order $chains $buffer_cell $avoid_last]]
  }
  return $orders
}
