source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# midway between the early and late arrival of the rising clock edge
proc midway_arrival {pin} {
  sta::with_output_to_variable report {report_arrival -digits 3 $pin}
  foreach line [split $report "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising clock edge reaches [get_full_name $pin]"
}

proc farthest {arrivals names mean} {
  set worst_name ""
  set worst_gap 0.0
  foreach name $names {
    set gap [expr {[dict get $arrivals $name] - $mean}]
    if {$worst_name eq "" || abs($gap) > abs($worst_gap)} {
      set worst_name $name
      set worst_gap $gap
    }
  }
  return [list $worst_name $worst_gap]
}

set corner $::env(CORNER)
foreach file [corner_library_files $corner $cell_vts $srams] {
  read_liberty $file
}
read_db $::env(DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_wire_values
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

# registers and macros on the tree
set registers {}
set macros {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set macros $name [midway_arrival $pin]
  } else {
    dict set registers $name [midway_arrival $pin]
  }
}
if {[dict size $registers] == 0 || [dict size $macros] != [llength [block_instances]]} {
  error "the clock reaches [dict size $registers] registers and [dict size $macros] of [llength [block_instances]] macros"
}
set values [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# registers that a port path starts or ends at
set port_registers {}
foreach {side ports} [list to [all_outputs] from [all_inputs]] {
  foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path [expr {$side eq "to" ? "startpoint" : "endpoint"}]]
    set clock_pin "[get_full_name [$pin instance]]/CLK"
    if {[dict exists $registers $clock_pin]} {
      dict set port_registers $clock_pin 1
    }
  }
}
if {[dict size $port_registers] == 0} {
  error "no register on a port path"
}
lassign [farthest $registers [dict keys $port_registers] $mean] port_name port_gap
lassign [farthest $macros [dict keys $macros] $mean] macro_name macro_gap

# slew at the clock pins of registers, clock gates and macros
set worst_slew 0.0
set slew_pin ""
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}

set period [get_property [get_clocks clk_core] period]
set skew_limit [expr {min($port_skew_share * $period, $port_skew_limit)}]
set report [open [file join $::env(RESULTS_DIR) clocks_$corner.rpt] w]
puts $report [format "registers %d, arrival %.1f to %.1f, mean %.1f" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
puts $report [format "port registers %d, farthest %s at %+.1f from the mean, limit %.1f" [dict size $port_registers] $port_name $port_gap $skew_limit]
puts $report [format "macros %d, farthest %s at %+.1f from the mean" [dict size $macros] $macro_name $macro_gap]
puts $report [format "clock pin slew at most %.1f at %s" $worst_slew $slew_pin]
close $report

set faults {}
if {abs($port_gap) > $skew_limit} {
  lappend faults [format "%s is clocked %+.1f from the mean, over %.1f" $port_name $port_gap $skew_limit]
}
# a macro on a tree of its own would stand apart from the registers' mean
if {abs($macro_gap) > $skew_limit} {
  lappend faults [format "%s is clocked %+.1f from the registers' mean, over %.1f" $macro_name $macro_gap $skew_limit]
}
if {$corner eq $clock_slew_corner && $worst_slew > $clock_slew_limit} {
  lappend faults [format "clock slew %.1f at %s, over %.1f" $worst_slew $slew_pin $clock_slew_limit]
}
if {[llength $faults] > 0} {
  error [join $faults "; "]
}
