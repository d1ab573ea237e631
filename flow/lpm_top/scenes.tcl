# the platform's own library releases, so that the fast corner leaves out the later SIMPLE release beside them
set library_releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}

proc corner_library_files {corner vts} {
  global lib_dir library_releases
  set vt_names {R RVT L LVT SL SLVT}
  set files {}
  foreach vt $vts {
    dict for {family release} $library_releases {
      set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_[dict get $vt_names $vt]_${corner}_nldm_${release}.lib*]]
      if {[llength $found] != 1} {
        error "[llength $found] libraries of $family $vt at $corner"
      }
      lappend files {*}$found
    }
  }
  return $files
}

proc lane_view {corner} {
  set path [file join $::env(LANE_VIEWS) lpm_lane_$corner.lib]
  if {![file exists $path]} {
    error "no lane view $path"
  }
  return $path
}

# one timing scene for each corner, with the lane's view of that corner
proc read_scene_libraries {scenes vts} {
  define_corners {*}[dict keys $scenes]
  dict for {scene corner} $scenes {
    foreach file [corner_library_files $corner $vts] {
      read_liberty -corner $scene $file
    }
    read_liberty -corner $scene [lane_view $corner]
  }
}

# the worst path over all path groups
proc scene_slack {scene side} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $side path at $scene"
  }
  return [get_property [lindex $ends 0] slack]
}

proc report_scene_slacks {path scenes} {
  set out [open $path w]
  foreach scene $scenes {
    foreach side {max min} {
      puts $out [format "%s %s %.1f" $scene [dict get {max setup min hold} $side] [scene_slack $scene $side]]
    }
  }
  close $out
}

# the keep-out is the floorplan's only hard placement blockage
proc keepout_box {} {
  set box {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      set bbox [$blockage getBBox]
      lappend box [to_microns [$bbox xMin]] [to_microns [$bbox yMin]] [to_microns [$bbox xMax]] [to_microns [$bbox yMax]]
    }
  }
  if {[llength $box] != 4} {
    error "the floorplan has [expr {[llength $box] / 4}] hard placement blockages, the keep-out alone expected"
  }
  return $box
}

# clock tree delay from a view's clock pin to its registers at an input slew, midway between the
# min_clock_tree_path and max_clock_tree_path tables of the rising edge
proc view_insertion_delay {view clock_pin slew} {
  set text [read_file $view]
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "$view has no pin $clock_pin"
  }
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$view has no $kind table at $clock_pin"
    }
    set head [string first "lu_table_template($template)" $text]
    if {$head < 0 || ![regexp -start $head {index_1\("([^"]+)"\)} $text -> index]} {
      error "$view has no template $template"
    }
    lappend delays [interpolate [split $index ,] [split $values ,] $slew]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# midway between the early and late arrival of a clock's rising edge
proc midway_arrival {pin clock {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set text [sta::with_output_to_variable report {report_arrival {*}$options -digits 3 $pin}]
  foreach line [split $report "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising edge of $clock reaches [get_full_name $pin]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# a report of the router's checker holds one entry for each violation
proc check_router_drc {report} {
  set text [read_file $report]
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$report holds no entry that reads as a violation, and is not empty"
  }
  if {$count > 0} {
    error "$count router violations, see $report"
  }
  puts "router violations: 0 in $report"
}

# mean arrival at the lanes' registers less that at the top's, for each scene, with the lanes' taken as the
# arrival at their clock pins plus their views' insertion delay
proc lane_offsets {lanes scenes} {
  set offsets {}
  dict for {scene corner} $scenes {
    set arrivals {}
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend arrivals [midway_arrival $pin clk_core $scene]
      }
    }
    set estimates {}
    foreach lane $lanes {
      set pin [get_pins [$lane getName]/clk_core]
      set text [sta::with_output_to_variable report {report_slews -scenes $scene -digits 3 $pin}]
      if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $report -> fastest slowest]} {
        error "no slew at [$lane getName]/clk_core"
      }
      lappend estimates [expr {[midway_arrival $pin clk_core $scene] + [view_insertion_delay [lane_view $corner] clk_core $slowest]}]
    }
    dict set offsets $scene [expr {[mean $estimates] - [mean $arrivals]}]
  }
  return $offsets
}

proc format_offsets {offsets} {
  return [join [lmap {scene offset} $offsets {format "%s %+.1f" $scene $offset}] ", "]
}

# a buffer's loads go back to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}
