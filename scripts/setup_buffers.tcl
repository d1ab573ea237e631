set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lib setup.tcl]
source [file join $flow_dir lpm_top settings.tcl]
source [file join $flow_dir lpm_top route_settings.tcl]
source [file join $flow_dir lpm_top scenes.tcl]

set_thread_count $::env(THREADS)
foreach file [corner_library_files SS $cell_vts] {
  read_liberty $file
}
read_liberty [lane_view SS]
read_db $::env(DB)
set block [ord::get_db_block]

# endpoints that failed before the repair, as the stage listed them
set failing {}
set file [open $::env(FAILING)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    error "unread line in $::env(FAILING): $line"
  }
  dict set failing [lindex $line 1] 1
}
close $file

# every cell that the repair added, with the failing endpoints that its outputs reach
set report [open [file join $::env(RESULTS_DIR) $::env(STAGE).rpt] w]
set on_path 0
set off_path 0
set file [open $::env(REPAIR)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "unread line in $::env(REPAIR): $line"
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of $::env(REPAIR) is not in $::env(DB)"
  }
  set reached 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[dict exists $failing [get_full_name $end]]} {
        incr reached
      }
    }
  }
  puts $report "$name $master $reached"
  if {$reached > 0} {
    incr on_path
  } else {
    incr off_path
  }
}
close $file
puts $report "cells [expr {$on_path + $off_path}], reaching a failing endpoint $on_path, reaching none $off_path, failing endpoints [dict size $failing]"
close $report
