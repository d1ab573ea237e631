proc scan_twin {master_name} {
  if {[regexp {^DFF(H|L)QNx(\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $scan_enable]
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_term connect $enable_net
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set scan_master [[ord::get_db] findMaster $twin]
    if {$scan_master eq "NULL"} {
      error "no LEF for $twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  # a flop without a scan twin would leave a hole in the chains
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master] && ![regexp {^SDF(H|L)} [$master getName]]} {
      error "[$inst getName] ([$master getName]) has no scan twin"
    }
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF(H|L)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up one vertical strip and down the next, so that an even number of strips ends the chain in the south
proc order_chain {flops strip_width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[instance_centre $inst]]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set strips [expr {max(2, round(($right - $left) / ($strip_width * $dbu)))}]
  if {$strips % 2} {
    incr strips
  }
  set step [expr {max(1.0, double($right - $left + 1) / $strips)}]
  set keyed {}
  foreach entry $placed {
    lassign $entry inst x y
    set strip [expr {min($strips - 1, int(($x - $left) / $step))}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

proc stitch_scan_chains {flops chains strip_width buffer_cell {avoid_last {}}} {
  set block [ord::get_db_block]
  set edges [lsort -unique [lmap inst $flops {string range [[$inst getMaster] getName] 0 3}]]
  if {[llength $edges] > 1} {
    error "the flops mix clock edges ([join $edges {, }]), which a chain without lockup latches cannot shift"
  }
  set count [llength $chains]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[instance_centre $inst]}]]
  set total [llength $by_x]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] in_port out_port
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set group [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
    set order [order_chain $group $strip_width]
    if {[lindex [port_centre $in_port] 0] > [lindex [port_centre $out_port] 0]} {
      set order [lreverse $order]
    }

    # no chain ends on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    set position $end
    while {$position >= 0 && [matches_any [[lindex $order $position] getName] $avoid_last]} {
      incr position -1
    }
    if {$position < 0} {
      error "every flop of chain $chain matches $avoid_last"
    }
    if {$position != $end} {
      set held [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $held
    }

    set previous [[$block findBTerm $in_port] getNet]
    foreach inst $order {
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer_$chain"]
    lassign [instance_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lappend orders [list $in_port $out_port $order]
  }
  return $orders
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc connected_pins {inst} {
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr pins
    }
  }
  return $pins
}

# SDFH and SDFL have only QN, so each flop holds the chain's input inverted once for every flop
# ahead of it. The last column gives that count modulo 2.
proc write_chains {path orders} {
  set out [open $path w]
  set chain 0
  foreach entry $orders {
    lassign $entry in_port out_port order
    puts $out "chain $chain $in_port $out_port [llength $order]"
    set position 0
    foreach inst $order {
      puts $out "$position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
      incr position
    }
    incr chain
  }
  close $out
}
