# the platform's own library releases, so that the fast corner leaves out the later SIMPLE release beside them
set library_releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}

proc corner_library_files {corner vts srams} {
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
  foreach sram $srams {
    lappend files [file join $lib_dir $sram.lib]
  }
  return $files
}

# one timing scene for each corner, named as in the settings
proc read_scene_libraries {scenes vts srams} {
  define_corners {*}[dict keys $scenes]
  dict for {scene corner} $scenes {
    foreach file [corner_library_files $corner $vts $srams] {
      read_liberty -corner $scene $file
    }
  }
}

proc scene_slack {scene side} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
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

proc report_scene_clocks {path scenes} {
  close [open $path w]
  foreach scene $scenes {
    set out [open $path a]
    puts $out "scene $scene"
    close $out
    report_clock_latency -scenes $scene >> $path
    report_clock_skew -scenes $scene >> $path
  }
}
