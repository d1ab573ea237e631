set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lpm_top setup.tcl]
source [file join $flow_dir lpm_top route_settings.tcl]
source [file join $flow_dir lpm_top scenes.tcl]
source [file join $flow_dir lib kit_eco.tcl]

# the ECO's steps before its setup repair, in memory only
set_thread_count $::env(THREADS)
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set session $::env(SESSION)
file mkdir $results

# banned cells replaced, or kept for comparison
remove_fillers
if {$::env(REPLACE)} {
  set counts [replace_banned_cells $block]
  legalize_changed $block [dict get $counts made]
}
destroy_signal_wires $block

# the update's layer values, or the kit's for comparison
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {$::env(RC) eq "update"} {
  set_kit_wire_values $::env(LAYER_RC)
} else {
  set_wire_values
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
route_globally [file join $results congestion_$session.rpt]
estimate_parasitics -global_routing
report_scene_slacks [file join $results slack_$session.rpt] [dict keys $timing_scenes]

# the endpoints that setup repair starts from
sta::with_output_to_variable failing {report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format json -digits 3}
set out [open [file join $results failing_$session.json] w]
puts $out $failing
close $out

# the ends that the ECO's repair started from, where an earlier session listed them
if {[info exists ::env(ENDPOINTS)]} {
  set in [open $::env(ENDPOINTS)]
  set ends [lsort -unique [regexp -all -inline {"endpoint": "[^"]+"} [read $in]]]
  close $in
  set out [open [file join $results ends_$session.tsv] w]
  foreach entry $ends {
    regexp {"endpoint": "([^"]+)"} $entry -> name
    set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {[llength $paths] == 0} {
      error "no setup path to $name"
    }
    puts $out [join [list $name [format %.3f [get_property [lindex $paths 0] slack]]] "\t"]
  }
  close $out
}

# limits as the repair meets them
tee -file [file join $results limits_$session.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# slew and load of every signal net at its driver, marked where the ECO's buffers split it
set roots {}
set in [open $::env(ROOTS)]
foreach line [split [string trim [read $in]] "\n"] {
  dict set roots [string map {\\ ""} [lindex [split $line "\t"] 0]] 1
}
close $in
set out [open [file join $results drivers_$session.tsv] w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set master [[[$iterm getInst] getMaster] getName]
      set pin [get_pins $driver]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set master port
      set pin [get_ports $driver]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set loads [llength [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]]
  set name [string map {\\ ""} $driver]
  set slack ""
  if {[dict exists $roots $name]} {
    set paths [find_timing_paths -path_delay max -scenes slow -through $pin]
    if {[llength $paths] > 0} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $out [join [list $name $master [format %.3f [get_property $pin slew_max]] \
    [format %.3f [get_property [get_nets [$net getName]] capacitance]] $loads [dict exists $roots $name] $slack] "\t"]
}
close $out
