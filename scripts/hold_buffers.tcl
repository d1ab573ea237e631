set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lib setup.tcl]
source [file join $flow_dir lib top_floorplan.tcl]
source [file join $flow_dir lpm_top settings.tcl]
source [file join $flow_dir lpm_top route_settings.tcl]
source [file join $flow_dir lpm_top scenes.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
foreach file [corner_library_files $corner $cell_vts] {
  read_liberty $file
}
read_liberty [lane_view $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
# extracted wires, or global routes as hold repair saw them in the routing stage
set session ${mode}_$corner
if {$::env(PARASITICS) eq "global"} {
  # a top on the kit update reads the update's layer values, as its own stages do
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
    set_wire_rc -clock -layer M5
  } else {
    set_wire_values
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_route
  estimate_parasitics -global_routing
  set session ${session}_global
} else {
  read_spef $::env(PARASITICS)
  # a SPEF of another build leaves nets without wires, which would time as ideal, while drivers of no net need none
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers.(.*)Found (\d+) partially unannotated drivers} $annotation -> pins partial]} {
    error "no annotation count after reading $::env(PARASITICS)"
  }
  set unwired {}
  foreach pin $pins {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? 1 : [continue]}}]] > 0} {
      lappend unwired $pin
    }
  }
  if {[llength $unwired] + $partial > 0} {
    error "$::env(PARASITICS) leaves [llength $unwired] driven nets without wires and $partial in part, [lindex $unwired 0] first"
  }
}
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# timing endpoints that an output pin reaches through combinational cells, memoized by instance
proc reached_endpoints {inst} {
  global reached
  set name [$inst getName]
  if {[dict exists $reached $name]} {
    return [dict get $reached $name]
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        dict set found [$bterm getName] 1
      }
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      set master [$sink_inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set found "[$sink_inst getName]/[[$sink getMTerm] getName]" 1
      } else {
        foreach endpoint [reached_endpoints $sink_inst] {
          dict set found $endpoint 1
        }
      }
    }
  }
  set found [dict keys $found]
  dict set reached $name $found
  return $found
}

proc timing_pin {name} {
  return [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
}

# each lane's clock pin, and the insertion delay of its view behind it
proc write_lanes {path corner} {
  global lane_columns lane_rows
  set out [open $path w]
  foreach lane [lane_instances [expr {$lane_columns * $lane_rows}]] {
    set pin [get_pins [$lane getName]/clk_core]
    sta::with_output_to_variable report {report_slews -digits 3 $pin}
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $report -> fastest slowest]} {
      error "no slew at [$lane getName]/clk_core"
    }
    puts $out [format "%s\t%.3f\t%.3f" [$lane getName] [midway_arrival $pin clk_core] [view_insertion_delay [lane_view $corner] clk_core $slowest]]
  }
  close $out
}

# hold buffers by cell and by the name that hold repair gives
# a top on the kit update has no delay cells, so its hold cells go by name alone and a delay cell there is an error
set hold_pattern [lindex $hold_cells 0]
set by_master [expr {![info exists ::env(HOLD_NAMES)]}]
set hold_names [expr {$by_master ? {^hold\d+$} : $::env(HOLD_NAMES)}]
set buffers {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr cells $master
  if {!$by_master && [string match $hold_pattern $master]} {
    error "[$inst getName] is a $master, a delay cell that this top should not hold"
  }
  if {($by_master && [string match $hold_pattern $master]) || [regexp $hold_names [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  error "no hold buffer in $::env(DB)"
}
set out [open [file join $results cells.tsv] w]
dict for {master count} $cells {
  set lib_master [[ord::get_db] findMaster $master]
  puts $out [format "%s\t%d\t%.6f\t%d" $master $count [master_area $lib_master] [$lib_master isBlock]]
}
close $out

# the port that each designed delay cell serves, through the port buffer and the hold cells on the way
proc chain_port {inst pattern direction} {
  set seen {}
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set iterm [$inst findITerm [expr {$direction eq "back" ? "A" : "Y"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[regexp $pattern $name] || [string match port_buffer* $name]} {
        if {($direction eq "back" && [$other isOutputSignal]) || ($direction ne "back" && [$other isInputSignal])} {
          set next [$other getInst]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
  return ""
}

if {[info exists ::env(DESIGNED_DELAY)]} {
  set out [open [file join $results designed_delay.tsv] w]
  set designed 0
  foreach inst $buffers {
    if {![regexp $::env(DESIGNED_DELAY) [$inst getName]]} {
      continue
    }
    set port [chain_port $inst $hold_names back]
    if {$port eq ""} {
      set port [chain_port $inst $hold_names forward]
    }
    if {$port eq ""} {
      error "[$inst getName] reaches no port through buffers"
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $port] "\t"]
    incr designed
  }
  close $out
  if {$designed == 0} {
    error "no designed delay cell in $::env(DB)"
  }
}

# each buffer's endpoints, and each endpoint's buffers
set reached {}
set endpoint_buffers {}
set out [open [file join $results buffers_$session.tsv] w]
foreach inst $buffers {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set endpoints [reached_endpoints $inst]
  puts $out [join [list $name [[$inst getMaster] getName] [to_microns $x] [to_microns $y] [join $endpoints " "]] "\t"]
  foreach endpoint $endpoints {
    dict lappend endpoint_buffers $endpoint $name
  }
}
close $out

# for each endpoint, its worst hold path through any of its buffers and its worst hold path overall
set starts {}
set untimed 0
set out [open [file join $results paths_$session.jsonl] w]
dict for {endpoint names} $endpoint_buffers {
  set through [get_pins [lmap name $names {string cat $name /Y}]]
  set to [timing_pin $endpoint]
  set record "\"endpoint\": [json_string [get_full_name $to]], \"buffers\": \[[join [lmap name $names {json_string $name}] ", "]\]"
  set worst [find_timing_paths -path_delay min -to $to]
  if {[llength $worst] > 0} {
    append record ", \"worst_slack\": [get_property [lindex $worst 0] slack]"
    append record ", \"worst_start\": [json_string [get_full_name [get_property [lindex $worst 0] startpoint]]]"
  }
  set path [find_timing_paths -path_delay min -through $through -to $to]
  if {[llength $path] > 0} {
    set start [get_property [lindex $path 0] startpoint]
    dict set starts $endpoint $start
    sta::with_output_to_variable text {report_checks -path_delay min -from $start -through $through -to $to -format json -digits 3}
    if {[string first "\"checks\"" $text] < 0} {
      error "no hold path report for [get_full_name $to]"
    }
    append record ", \"report\": [string map {"\n" ""} $text]"
  } else {
    incr untimed
  }
  puts $out "{$record}"
}
close $out
puts "hold buffers [llength $buffers], endpoints [dict size $endpoint_buffers], of which $untimed with no timed path through a buffer"
write_lanes [file join $results lanes_$session.tsv] $corner

# the same paths without the constraints' derates, which gives the skew that the clock tree itself leaves
unset_timing_derate
set out [open [file join $results paths_${session}_nominal.jsonl] w]
dict for {endpoint start} $starts {
  set through [get_pins [lmap name [dict get $endpoint_buffers $endpoint] {string cat $name /Y}]]
  set to [timing_pin $endpoint]
  sta::with_output_to_variable text {report_checks -path_delay min -from $start -through $through -to $to -format json -digits 3}
  if {[string first "\"checks\"" $text] < 0} {
    error "no hold path report without derates for [get_full_name $to]"
  }
  puts $out "{\"endpoint\": [json_string [get_full_name $to]], \"buffers\": \[[join [lmap name [dict get $endpoint_buffers $endpoint] {json_string $name}] ", "]\], \"report\": [string map {"\n" ""} $text]}"
}
close $out
write_lanes [file join $results lanes_${session}_nominal.tsv] $corner
