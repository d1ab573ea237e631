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
read_spef $::env(PARASITICS)

# every pin of the clock trees, from the clock ports through buffers, inverters and clock gates to the registers,
# the lanes and the clock gates' enables are left out since they carry data
set block [ord::get_db_block]
set nets {}
foreach port {clk_core clk_mgmt} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  lappend nets [$bterm getNet]
}
set seen {}
set pins {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {[llength $pins] == 0} {
  error "no clock tree pin found"
}

set worst_slew 0.0
set slew_pin ""
set counted 0
foreach name [lsort -unique $pins] {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "the timer has no pin $name"
  }
  incr counted
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin $name
  }
}
set report [open [file join $::env(RESULTS_DIR) tree_$corner.rpt] w]
puts $report [format "clock tree pins %d over %d nets" $counted [dict size $seen]]
puts $report [format "clock tree slew at most %.1f at %s" $worst_slew $slew_pin]
close $report
