set folder $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit [file join $::env(FLOW_HOME) platforms asap7]

# openroad links a netlist only over a technology, so the kit's LEF comes in beside its Liberty
read_lef [file join $kit lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $kit lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $folder lpm_lane.lef]

# kit cells at this corner, each family at the release that the block was built with
foreach {family release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [glob [file join $kit lib NLDM asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib*]] 0]
  }
}

# the lanes by their own view, so only the top's netlist and wires are read
read_liberty [file join $folder lpm_lane_$corner.lib]
read_verilog [file join $folder lpm_top.v]
link_design lpm_top
read_sdc [file join $folder sdc $mode.sdc]
read_spef [file join $folder lpm_top.spef]

# a SPEF of another netlist leaves driven nets without wires, so none may be left; an output that reaches
# no other pin needs none
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  error "cannot read the parasitic annotation report: $annotation"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] driven nets have no wires in [file join $folder lpm_top.spef], [lindex $bare 0] among them"
}

# worst check at a register or lane pin, as sign-off counts setup and hold, without the output ports'
# own checks and without recovery and removal
proc worst_check {side role} {
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$end check_role] eq $role && ![$pin is_top_level_port]} {
      return [format "%.3f ps at %s" [get_property $end slack] [get_full_name $pin]]
    }
  }
  error "no $role check in mode $::mode at $::corner"
}

set report [open $::env(REPORT) w]
puts $report "$mode $corner setup [worst_check max setup]"
puts $report "$mode $corner hold [worst_check min hold]"
close $report
