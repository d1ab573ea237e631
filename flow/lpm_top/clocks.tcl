source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# one corner a session, as sign-off times it
set corner $::env(CORNER)
foreach file [corner_library_files $corner $cell_vts] {
  read_liberty $file
}
read_liberty [lane_view $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_wire_values
if {$::env(PARASITICS) eq "estimated"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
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

set report [open [file join $::env(RESULTS_DIR) clocks_$corner.rpt] w]
set faults {}
foreach clock {clk_core clk_mgmt} {
  # the tree's registers, without the lanes
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set registers [get_full_name $pin] [midway_arrival $pin $clock]
    }
  }
  if {[dict size $registers] == 0} {
    error "$clock reaches no register"
  }
  set values [dict values $registers]
  set mean [mean $values]

  # registers that a port path of this clock starts or ends at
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
    error "no register of $clock on a port path"
  }
  lassign [farthest $registers [dict keys $port_registers] $mean] port_name port_gap
  set period [get_property [get_clocks $clock] period]
  set skew_limit [expr {min($port_skew_share * $period, $port_skew_limit)}]
  puts $report [format "%s registers %d, arrival %.1f to %.1f, mean %.1f" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  puts $report [format "%s port registers %d, farthest %s at %+.1f from the mean, limit %.1f" $clock \
    [dict size $port_registers] $port_name $port_gap $skew_limit]
  # estimated clock wires put a port register a few ps from where routing puts it, so the limit holds on routed wires
  if {$::env(PARASITICS) ne "estimated" && abs($port_gap) > $skew_limit} {
    lappend faults [format "%s is clocked %+.1f from the mean, over %.1f" $port_name $port_gap $skew_limit]
  }
}

# slew at the clock pins of registers, clock gates and lanes
set worst_slew 0.0
set slew_pin ""
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew at most %.1f at %s" $worst_slew $slew_pin]
close $report
# the estimate reads clock slews well over the extracted ones (62 against 37 ps at TT), so the limit holds on routed wires
if {$corner eq $clock_slew_corner && $::env(PARASITICS) ne "estimated" && $worst_slew > $clock_slew_limit} {
  lappend faults [format "clock slew %.1f at %s, over %.1f" $worst_slew $slew_pin $clock_slew_limit]
}
if {[llength $faults] > 0} {
  error [join $faults "; "]
}
