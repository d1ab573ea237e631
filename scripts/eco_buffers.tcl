set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lib setup.tcl]
source [file join $flow_dir lib top_floorplan.tcl]
source [file join $flow_dir lpm_top settings.tcl]
source [file join $flow_dir lpm_top route_settings.tcl]
source [file join $flow_dir lpm_top scenes.tcl]

set corner $::env(CORNER)
set_thread_count $::env(THREADS)
foreach file [corner_library_files $corner $cell_vts] {
  read_liberty $file
}
read_liberty [lane_view $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results

# instance names of the frozen netlist
set frozen {}
set in [open $::env(FROZEN_NETLIST)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s+\(} $line -> master name] && $master ne "module"} {
    dict set frozen [string map {\\ ""} $name] $master
  }
}
close $in
if {[dict size $frozen] == 0} {
  error "no instance read from $::env(FROZEN_NETLIST)"
}

# buffers that the ECO added outside hold repair, and the frozen instances that it removed
set added {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set kept [string map {\\ ""} $name] 1
  if {![dict exists $frozen [string map {\\ ""} $name]] && [string match BUF* [[$inst getMaster] getName]] && ![regexp {^hold\d+$} $name]} {
    dict set added $name $inst
  }
}
set out [open [file join $results removed.tsv] w]
dict for {name master} $frozen {
  if {![dict exists $kept $name]} {
    puts $out "$name\t$master"
  }
}
close $out
if {[dict size $added] == 0} {
  error "the ECO added no buffer outside hold repair"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  error "net [$net getName] has no driver"
}

# the loads that a net reaches through the added buffers
proc tree_loads {net} {
  global added
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $added $name]} {
      lappend loads {*}[tree_loads [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

proc worst_setup {pin} {
  set paths [find_timing_paths -path_delay max -through $pin]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# each added buffer, the original driver above it and its worst setup path
set roots {}
set out [open [file join $results added_$corner.tsv] w]
dict for {name inst} $added {
  set net [[$inst findITerm A] getNet]
  set depth 1
  set driver [net_driver $net]
  while {[dict exists $added [file dirname $driver]]} {
    set net [[[dict get $added [file dirname $driver]] findITerm A] getNet]
    set driver [net_driver $net]
    incr depth
  }
  dict set roots $driver $net
  lassign [$inst getLocation] x y
  set output [[$inst findITerm Y] getNet]
  lassign [worst_setup [get_pins $name/Y]] slack start end
  puts $out [join [list $name [[$inst getMaster] getName] [to_microns $x] [to_microns $y] $driver $depth \
    [llength [$output getITerms]] [format %.3f [get_property [get_nets [$output getName]] capacitance]] $slack $start $end] "\t"]
}
close $out

# each original net that the buffers split, with its loads and its worst setup path
set out [open [file join $results roots_$corner.tsv] w]
dict for {driver net} $roots {
  set pin [expr {[string first / $driver] >= 0 ? [get_pins $driver] : [get_ports $driver]}]
  set driver_master [expr {[string first / $driver] >= 0 ? [[[$block findInst [file dirname $driver]] getMaster] getName] : "port"}]
  set loads [tree_loads $net]
  lassign [worst_setup $pin] slack start end
  puts $out [join [list $driver $driver_master [$net getName] [llength $loads] $slack $start $end [join $loads " "]] "\t"]
}
close $out
puts "added buffers [dict size $added] on [dict size $roots] original nets"
