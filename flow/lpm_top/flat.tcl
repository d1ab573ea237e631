source [file join [file dirname [file dirname [file normalize [info script]]]] lib setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# the lane is read as its netlist, so no view of it is loaded
set lane_srams {fakeram_256x64 fakeram7_128x64}
set corner $::env(CORNER)
# a mode, where given, names the report beside the corner, so that both modes can share a folder
set session [expr {[info exists ::env(MODE)] ? "$::env(MODE)_$corner" : $corner}]
set_thread_count $threads
read_technology $cell_vts $lane_srams
foreach file [corner_library_files $corner $cell_vts] {
  read_liberty $file
}
# the kit's SRAM views have one corner only, so each corner reads the same file
foreach sram $lane_srams {
  read_liberty [file join $lib_dir $sram.lib]
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $design
read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < $lane_columns * $lane_rows} {incr lane} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)

# flops of the top and of each lane, without the SRAMs and clock gates
set arrivals {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {^u_lane(\d+)/} $name -> lane]} {
    dict lappend arrivals lane$lane [midway_arrival $pin clk_core]
  } else {
    dict lappend arrivals top [midway_arrival $pin clk_core]
  }
}
set lane_count [expr {$lane_columns * $lane_rows}]
if {![dict exists $arrivals top] || [dict size $arrivals] != $lane_count + 1} {
  error "the clock reaches flops in [expr {[dict size $arrivals] - [dict exists $arrivals top]}] of $lane_count lanes"
}

set report [open [file join $::env(RESULTS_DIR) flat_$session.rpt] w]
set top_mean [mean [dict get $arrivals top]]
set faults {}
dict for {group values} $arrivals {
  set group_mean [mean $values]
  set offset [expr {$group_mean - $top_mean}]
  puts $report [format "%-5s flops %5d, arrival %.1f to %.1f, mean %.1f, %+.1f from the top's mean" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $group_mean $offset]
  if {$group ne "top" && abs($offset) > $lane_skew_limit} {
    lappend faults [format "%s is clocked %+.1f from the top's flops, over %.1f" $group $offset $lane_skew_limit]
  }
}

# worst and total negative slack of the whole, the lanes inside included, for the record
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $side path in the flat design"
  }
  puts $report [format "flat %s slack %.1f at %s, total negative %.1f" [dict get {max setup min hold} $side] \
    [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]] \
    [total_negative_slack -$side]]
}
close $report

if {[llength $faults] > 0} {
  error [join $faults "; "]
}
