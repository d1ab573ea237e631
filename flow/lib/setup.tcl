set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

proc read_technology {vts srams} {
  global lef_dir
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt $vts {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach sram $srams {
    read_lef [file join $lef_dir $sram.lef]
  }
}

proc read_corner_libraries {corner vts srams} {
  global lib_dir
  set vt_names {R RVT L LVT SL SLVT}
  foreach vt $vts {
    set vt_name [dict get $vt_names $vt]
    foreach lib [lsort [glob [file join $lib_dir asap7sc7p5t_*_${vt_name}_${corner}_nldm_2*.lib*]]] {
      read_liberty $lib
    }
  }
  # the kit's SRAM views have one corner only, so each corner reads the same file
  foreach sram $srams {
    read_liberty [file join $lib_dir $sram.lib]
  }
}

proc make_kit_tracks {} {
  global platform_dir
  source [file join $platform_dir openRoad make_tracks.tcl]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

proc set_wire_values {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
  # clock nets go on M5, whose resistance is well under the platform's clock estimate
  set_wire_rc -clock -layer M5
}

proc read_checked_sdc {sdc {driving_cells 1}} {
  # a timing view must not count the driving cell into its arcs, so the views read the SDC without them
  if {!$driving_cells} {
    rename set_driving_cell driving_cell_kept
    proc set_driving_cell {args} {}
  }
  set failed [catch {tee -variable sdc_log [list read_sdc $sdc]} message]
  if {!$driving_cells} {
    rename set_driving_cell {}
    rename driving_cell_kept set_driving_cell
  }
  if {$failed} {
    error $message
  }
  set unmatched [lsearch -all -inline [split $sdc_log "\n"] "*not found*"]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraint names in $sdc match nothing"
  }
}

proc check_constraints {report} {
  tee -file $report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set in [open $report]
  set text [string trim [read $in]]
  close $in
  if {$text ne ""} {
    error "the constraints leave gaps, see $report"
  }
}

proc dict_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}

proc block_instances {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  return $blocks
}

proc find_macro {wrapper} {
  set found {}
  foreach inst [block_instances] {
    if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros found under $wrapper"
  }
  return [lindex $found 0]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set faults {}
  set blocks [block_instances]
  foreach inst $blocks {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $blocks]} {incr i} {
    set box [[lindex $blocks $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
      set other [[lindex $blocks $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend faults "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
}

proc check_supplies {nets} {
  foreach net $nets {
    check_power_grid -net $net
  }
}

proc write_stage {dir name} {
  file mkdir $dir
  write_db [file join $dir $name.odb]
  write_def [file join $dir $name.def]
}

# options that only some routers take come from the tools' hook file, and are left out without it
proc clock_tree_limits {skew slew} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
