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
  set_wire_values
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_route
  estimate_parasitics -global_routing
  set session ${session}_global
} else {
  read_spef $::env(PARASITICS)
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
set hold_pattern [lindex $hold_cells 0]
set buffers {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr cells $master
  if {[string match $hold_pattern $master] || [regexp {^hold\d+$} [$inst getName]]} {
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
