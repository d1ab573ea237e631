source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib gate_scan.tcl]
source [file join $flow_dir lib register_tree.tcl]
source [file join $flow_dir lpm_top r2_settings.tcl]

# options that only some routers take come from the tools' hook file, which setup.tcl has read
if {[info procs hold_repair_options] eq ""} {
  proc hold_repair_options {} {
    return {}
  }
}

# the kit update's banned cells join the flow's own dont-use list at every stage
proc kit_dont_use {path} {
  set cells {}
  set in [open $path]
  foreach line [split [read $in] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend cells [lindex $line 0]
    }
  }
  close $in
  return $cells
}
set dont_use [lsort -unique [concat $dont_use [kit_dont_use $::env(KIT_DONT_USE)]]]

# the update's layer values for estimates, and its extraction rules for routed wires
proc set_kit_wire_values {} {
  source $::env(LAYER_RC)
  set_wire_rc -clock -layer M5
}

# worst hold slack of the paths through a port
proc port_hold_slack {port scene} {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay min -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path through [get_full_name $port] at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc tap_setup_slack {ports scene} {
  set paths [find_timing_paths -from $ports -path_delay max -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path from the tap inputs at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# the net into a port's loads, behind its port buffer where it has one
proc port_load_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[string match port_buffer* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc port_location {port} {
  lassign [port_centre [get_full_name $port]] x y
  return [list [to_microns $x] [to_microns $y]]
}

# the port buffers and their nets are kept untouched, so the delay goes in front of the loads
proc insert_port_delay {port cell} {
  set loads {}
  foreach iterm [[port_load_net $port] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [insert_buffer -buffer_cell $cell -load_pins $loads -location [port_location $port] \
    -buffer_name tap_delay -net_name tap_delay]
}

# A delay cell in front of an output pin alone, so that the register's other loads keep their timing. The pin's
# net keeps the port's name, which a netlist gives the port itself, so the driver and the other loads move to a
# new net ahead of the cell.
proc insert_output_delay {name cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] ready_delay*]]
  set ahead [odb::dbNet_create $block ready_delay${index}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $ahead
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ready_delay$index]
  [$buffer findITerm A] connect $ahead
  [$buffer findITerm Y] connect $net
  lassign [port_location [get_ports $name]] x y
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the hold slack that one delay cell adds behind the first tap input
proc tap_unit_delay {cell scene} {
  set port [lindex [get_ports tap_field*] 0]
  set before [port_hold_slack $port $scene]
  set trial [insert_port_delay $port $cell]
  estimate_parasitics -placement
  set after [port_hold_slack $port $scene]
  remove_buffer [sta::sta_to_db_inst $trial]
  estimate_parasitics -placement
  if {$after <= $before} {
    error "a delay cell behind [get_full_name $port] adds no hold slack"
  }
  return [expr {$after - $before}]
}

proc write_failing_endpoints {path scene {margin 0}} {
  set out [open $path w]
  set failing {}
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $out [format "%s %s %.1f" [get_full_name [get_property $end startpoint]] $endpoint [get_property $end slack]]
    dict set failing $endpoint 1
  }
  close $out
  puts "failing setup endpoints at $scene: [dict size $failing]"
  return $failing
}

# Setup repair also pads hold and mends slew on nets that it passes. Hold is repaired once, in the hold stage,
# and limits by design repair, so a buffer of a setup repair that reaches no endpoint failing before it comes
# out again.
proc remove_idle_buffers {before failing path} {
  set out [open $path w]
  set idle {}
  dict for {name master} [instance_names] {
    if {[dict exists $before $name] || ![regexp {^BUFx} $master]} {
      continue
    }
    set reached 0
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[dict exists $failing [get_full_name $end]]} {
          incr reached
        }
      }
    }
    if {$reached == 0} {
      lappend idle $name
      puts $out "$name $master"
    }
  }
  close $out
  # an empty list would take out every buffer of the design
  if {[llength $idle] > 0} {
    remove_buffers [get_cells $idle]
  }
  puts "buffers of setup repair that reach no failing endpoint, taken out: [llength $idle]"
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

proc write_new_instances {path before} {
  set out [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $out "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $out
  puts "new instances: $count, listed in $path"
}
