source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set corner $::env(CORNER)
foreach file [corner_library_files $corner $cell_vts] {
  read_liberty $file
}
read_liberty [lane_view $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_wire_values
read_spef $::env(SPEF)

# region edges
set lane_names {}
set west_edge ""
set east_edge ""
foreach inst [block_instances] {
  lappend lane_names [$inst getName]
  set box [$inst getBBox]
  set left [to_microns [$box xMin]]
  set right [to_microns [$box xMax]]
  if {$west_edge eq "" || $left < $west_edge} {
    set west_edge $left
  }
  if {$east_edge eq "" || $right > $east_edge} {
    set east_edge $right
  }
}
if {[lsort $lane_names] ne [lmap i {0 1 2 3 4 5 6 7} {set name u_lane$i}]} {
  error "the blocks are [lsort $lane_names], not the eight lanes u_lane0 to u_lane7"
}

# cells from the clock port to a net
set net_paths {}
proc clock_path {net} {
  global net_paths
  set name [$net getName]
  if {[dict exists $net_paths $name]} {
    return [dict get $net_paths $name]
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] == 0 && [llength [$net getBTerms]] > 0} {
    dict set net_paths $name {}
    return {}
  }
  if {[llength $drivers] != 1} {
    error "clock net $name has [llength $drivers] drivers and no port"
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    error "clock net $name is driven by the block [$inst getName]"
  }
  if {[string match ICG* [$master getName]]} {
    set inputs [list [$inst findITerm CLK]]
  } else {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
  }
  if {[llength $inputs] != 1 || [lindex $inputs 0] eq "NULL"} {
    error "[$inst getName] ([$master getName]) on the clock of $name has [llength $inputs] connected inputs"
  }
  set path [concat [clock_path [[lindex $inputs 0] getNet]] [list $inst]]
  dict set net_paths $name $path
  return $path
}

# a sink's branch head
proc head_index {path} {
  for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
    if {[string match ICG* [[[lindex $path $i] getMaster] getName]]} {
      return $i
    }
  }
  for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
    if {[string match clock_branch* [[lindex $path $i] getName]]} {
      return $i
    }
  }
  return [expr {[llength $path] - 1}]
}

# branches of each clock
set sinks {}
set branches {}
set branch_sinks {}
foreach clock {clk_core clk_mgmt} {
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set path [clock_path [$iterm getNet]]
    if {[llength $path] == 0} {
      error "$name is clocked straight from the port"
    }
    set head_path [lrange $path 0 [head_index $path]]
    set key "$clock [[lindex $head_path end] getName]"
    if {![dict exists $branches $key]} {
      dict set branches $key [dict create clock $clock path $head_path]
    }
    dict lappend branch_sinks $key $name
    set box [$inst getBBox]
    dict set sinks $name [dict create pin $pin clock $clock depth [llength $path] x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    incr count
  }
  if {$count == 0} {
    error "$clock reaches no register at the top"
  }
}

# arrivals of the rising edge
proc edge_arrivals {pin clock} {
  sta::with_output_to_variable report {report_arrival -digits 3 $pin}
  foreach line [split $report "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_early] && ![string is double -strict $fall_early]} {
        return [list $rise_early $rise_late]
      }
      if {[string is double -strict $fall_early] && ![string is double -strict $rise_early]} {
        return [list $fall_early $fall_late]
      }
      error "[get_full_name $pin] sees both transitions of the rising edge of $clock"
    }
  }
  error "no rising edge of $clock reaches [get_full_name $pin]"
}

# arrivals with the constraints' derates
set spread 0.0
dict for {name sink} $sinks {
  lassign [edge_arrivals [dict get $sink pin] [dict get $sink clock]] early late
  dict set sinks $name early $early
  dict set sinks $name late $late
  set spread [expr {max($spread, $late - $early)}]
}
set crossings {}
dict for {key branch} $branches {
  foreach inst [dict get $branch path] {
    set pin_key "[dict get $branch clock] [$inst getName]"
    if {![dict exists $crossings $pin_key]} {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      dict set crossings $pin_key [edge_arrivals [get_pins [$inst getName]/[[$output getMTerm] getName]] [dict get $branch clock]]
    }
  }
}

# nominal arrivals
# The router's timer keeps an early and a late arrival apart by a few percent even with every derate at 1.0,
# so nominal is the midway between them, as in the clock check.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set nominal_spread 0.0
dict for {name sink} $sinks {
  dict set sinks $name nominal [midway_arrival [dict get $sink pin] [dict get $sink clock]]
  lassign [edge_arrivals [dict get $sink pin] [dict get $sink clock]] early late
  set nominal_spread [expr {max($nominal_spread, $late - $early)}]
}
# stop if the constraints set no derate, since the pair figures would then show no on-chip variation
if {$spread <= 1.5 * $nominal_spread} {
  error [format "arrivals spread %.1f with the constraints' derates and %.1f without, so the derates were not applied" $spread $nominal_spread]
}

# branch figures
dict for {key names} $branch_sinks {
  dict set branches $key sinks $names
  set values [lmap name $names {dict get $sinks $name nominal}]
  set depths [lsort -unique -integer [lmap name $names {dict get $sinks $name depth}]]
  dict set branches $key mean [mean $values]
  dict set branches $key min [tcl::mathfunc::min {*}$values]
  dict set branches $key max [tcl::mathfunc::max {*}$values]
  dict set branches $key early [mean [lmap name $names {dict get $sinks $name early}]]
  dict set branches $key late [mean [lmap name $names {dict get $sinks $name late}]]
  dict set branches $key depths $depths
  dict set branches $key x [mean [lmap name $names {dict get $sinks $name x}]]
  set x [dict get $branches $key x]
  dict set branches $key region [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "channels")}]
}

# Late arrival at the capture branch less early arrival at the launch branch, both as branch means, less the
# late and early spread at the last cell that their clock paths share.
proc ocv_skew {launch capture} {
  global branches crossings
  set launch_path [dict get $branches $launch path]
  set capture_path [dict get $branches $capture path]
  set credit 0.0
  foreach a $launch_path b $capture_path {
    if {$a eq "" || $b eq "" || $a ne $b} {
      break
    }
    lassign [dict get $crossings "[dict get $branches $launch clock] [$a getName]"] early late
    set credit [expr {$late - $early}]
  }
  return [expr {[dict get $branches $capture late] - [dict get $branches $launch early] - $credit}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc head_name {key} {
  return [lindex $key 1]
}

# report
set limit $::env(LIMIT)
set regions {west channels east}
set region_names {west "west strip" channels "channels" east "east column"}
set report [open [file join $::env(RESULTS_DIR) branch_skew_$corner.rpt] w]
puts $report "corner $corner, limit $limit ps on the nominal skew between branches of a region"
puts $report [format "regions: west strip x < %.3f, east column x > %.3f, channels between" $west_edge $east_edge]
puts $report [format "arrival spread at the sinks: %.1f ps with the constraints' derates, %.1f ps with none" $spread $nominal_spread]
set faults {}
set bins {1 2 5 10 20}
foreach clock {clk_core clk_mgmt} {
  foreach region $regions {
    set ordered {}
    dict for {key branch} $branches {
      if {[dict get $branch clock] eq $clock && [dict get $branch region] eq $region} {
        lappend ordered [list [dict get $branch mean] $key]
      }
    }
    set keys [lmap entry [lsort -real -index 0 $ordered] {lindex $entry 1}]
    set title "$clock in the [dict get $region_names $region]"
    puts $report "\n$title: [llength $keys] branches"
    if {[llength $keys] == 0} {
      continue
    }

    # branch table
    puts $report [format "  %-60s %6s %9s %9s %9s %s" head sinks mean min max depth]
    set region_depths {}
    foreach key $keys {
      set depths [dict get $branches $key depths]
      lappend region_depths {*}$depths
      puts $report [format "  %-60s %6d %9.2f %9.2f %9.2f %s" [head_name $key] [llength [dict get $branches $key sinks]] \
        [dict get $branches $key mean] [dict get $branches $key min] [dict get $branches $key max] [join $depths ,]]
    }
    set region_depths [lsort -unique -integer $region_depths]
    puts $report "  depths in levels from the clock port: [join $region_depths ,][expr {[llength $region_depths] > 1 ? " (more than one)" : ""}]"
    if {[llength $keys] < 2} {
      puts $report "  one branch, no pair"
      continue
    }

    # pairs
    set pairs {}
    for {set i 0} {$i < [llength $keys]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $keys]} {incr j} {
        set early_key [lindex $keys $i]
        set late_key [lindex $keys $j]
        lappend pairs [list [expr {[dict get $branches $late_key mean] - [dict get $branches $early_key mean]}] $early_key $late_key \
          [expr {max([ocv_skew $early_key $late_key], [ocv_skew $late_key $early_key])}]]
      }
    }
    set skews [lmap pair $pairs {lindex $pair 0}]
    set by_skew [lsort -real -decreasing -index 0 $pairs]
    set by_ocv [lsort -real -decreasing -index 3 $pairs]
    set over [llength [lmap skew $skews {expr {$skew > $limit ? $skew : [continue]}}]]
    lassign [lindex $by_skew 0] worst worst_early worst_late
    lassign [lindex $by_skew [expr {[llength $pairs] / 2}]] middle middle_early middle_late
    puts $report [format "  pairs %d, over the limit %d" [llength $pairs] $over]
    puts $report [format "  nominal skew worst %.2f, %s against %s" $worst [head_name $worst_early] [head_name $worst_late]]
    puts $report [format "  nominal skew median %.2f, near %s against %s" [median $skews] [head_name $middle_early] [head_name $middle_late]]
    set counts {}
    set low 0
    foreach high [concat $bins inf] {
      set count [llength [lmap skew $skews {expr {$skew >= $low && $skew < $high ? $skew : [continue]}}]]
      lappend counts "[expr {$high eq "inf" ? "$low and over" : "$low to $high"}] $count"
      set low $high
    }
    puts $report "  pairs by nominal skew in ps: [join $counts {, }]"
    puts $report "  worst nominal pairs, with their OCV skew in the worse order:"
    foreach pair [lrange $by_skew 0 4] {
      lassign $pair skew early_key late_key ocv
      puts $report [format "    %8.2f %8.2f  %s against %s" $skew $ocv [head_name $early_key] [head_name $late_key]]
    }
    lassign [lindex $by_ocv 0] skew early_key late_key ocv
    puts $report [format "  worst OCV pair %.2f (nominal %.2f): %s against %s" $ocv $skew [head_name $early_key] [head_name $late_key]]
    if {$over > 0} {
      lappend faults [format "%s: %d of %d pairs over %s ps, worst %.2f between %s and %s" $title $over [llength $pairs] $limit \
        $worst [head_name $worst_early] [head_name $worst_late]]
    }
  }
}

# At a commit the committed set takes the staging tables, and a refill copies it back into them, so commit
# pairs launch at the staging registers and capture at the commit registers and refill pairs run the other way.
# Each pair is a pair of branches of one clock, in whatever regions they lie, and each figure is taken capture
# less launch.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc class_branches {patterns} {
  global branches
  set found {}
  dict for {key branch} $branches {
    foreach name [dict get $branch sinks] {
      if {[matches_any $name $patterns]} {
        lappend found $key
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $patterns"
  }
  return $found
}

set commit_patterns {u_cfg_dec.cm_*}
set staging_patterns {u_cfg_dec.*tap_value* u_cfg_dec.*first_value* u_cfg_dec.*count_value* u_cfg_dec.stage_*}
set commit_branches [class_branches $commit_patterns]
set staging_branches [class_branches $staging_patterns]
foreach {class launches captures launch_patterns capture_patterns} [list \
  commit $staging_branches $commit_branches $staging_patterns $commit_patterns \
  refill $commit_branches $staging_branches $commit_patterns $staging_patterns] {
  set lines {}
  foreach launch $launches {
    foreach capture $captures {
      if {$launch ne $capture && [dict get $branches $launch clock] eq [dict get $branches $capture clock]} {
        lappend lines [list [expr {[dict get $branches $capture mean] - [dict get $branches $launch mean]}] \
          [ocv_skew $launch $capture] $launch $capture]
      }
    }
  }
  if {[llength $lines] == 0} {
    error "no $class pair of distinct branches"
  }
  set skews [lmap line $lines {lindex $line 0}]
  set ocvs [lmap line $lines {lindex $line 1}]
  puts $report "\n$class pairs: [llength $lines], launch at $launch_patterns in [llength $launches] branches, capture at $capture_patterns in [llength $captures] branches"
  puts $report [format "  nominal skew median %.2f, from %.2f to %.2f" [median $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  puts $report [format "  OCV skew median %.2f, from %.2f to %.2f" [median $ocvs] [tcl::mathfunc::min {*}$ocvs] [tcl::mathfunc::max {*}$ocvs]]
  puts $report [format "  %8s %8s  %-12s %-12s %s" nominal OCV launch capture heads]
  foreach line [lsort -real -decreasing -index 1 $lines] {
    lassign $line skew ocv launch capture
    puts $report [format "  %8.2f %8.2f  %-12s %-12s %s against %s" $skew $ocv [dict get $branches $launch region] \
      [dict get $branches $capture region] [head_name $launch] [head_name $capture]]
  }
}

# verdict
puts $report "\n[expr {[llength $faults] > 0 ? "FAIL" : "PASS"}]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report
if {[llength $faults] > 0} {
  error [join $faults "; "]
}
