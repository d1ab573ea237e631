source [file join [file dirname [info script]] setup.tcl]

read_corner_libraries SS $cell_vts $srams
read_verilog $::env(NETLIST)
link_design $design
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [find_site asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area [[ord::get_db] findMaster $twin]] - $area}]
  }
}

# tap estimate, refined once from the first outline
set tap_area [master_area [[ord::get_db] findMaster $tap_cell]]
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $scan_growth + $macro_area + $tap_estimate) / $utilization}]
  set rows [expr {round(sqrt($core_area * $aspect_ratio) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
  set taps_per_row [expr {4 + $core_width / (2.0 * $tap_distance)}]
  set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}

# the margins keep the edge rails inside the die
lassign $core_margin margin_bottom margin_top margin_left margin_right
set width [format %.3f [expr {$margin_left + $core_width + $margin_right}]]
set height [format %.3f [expr {$margin_bottom + $core_height + $margin_top}]]
set core_box [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core_box -site asap7sc7p5t
make_kit_tracks

set outline [open [file join $::env(RESULTS_DIR) outline.rpt] w]
puts $outline [format "cell area %.1f um2" $cell_area]
puts $outline [format "scan swap growth %.1f um2" $scan_growth]
puts $outline [format "macro area %.1f um2" $macro_area]
puts $outline [format "tap estimate %.1f um2" $tap_estimate]
puts $outline [format "utilization target %.2f" $utilization]
puts $outline [format "core %.3f x %.3f um, %d rows" $core_width $core_height $rows]
puts $outline [format "die %s x %s um" $width $height]
close $outline

# macros
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# SRAM pins sit on the M4 tracks when the macro's bottom edge is on the track pitch
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set x $core_left
foreach {rx_side ref_side} $buffer_srams {
  set left [find_macro $rx_side]
  set right [find_macro $ref_side]
  set sram_width [expr {[[$left getMaster] getWidth] / double($dbu)}]
  set y [expr {([$core yMax] - [[$left getMaster] getHeight]) / $m4_pitch * $m4_pitch / double($dbu)}]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  set x [expr {$x + $sram_width + $register_column}]
  place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $sram_width}]
}
set buffer_bottom $y
set profile [find_macro $profile_sram]
set profile_width [expr {[[$profile getMaster] getWidth] / double($dbu)}]
set profile_bottom [expr {([$core yMax] - [[$profile getMaster] getHeight]) / $m4_pitch * $m4_pitch / double($dbu)}]
place_macro -macro_name [$profile getName] -location [list [expr {$core_right - $profile_width}] $profile_bottom] -orientation R0 -exact
foreach inst [block_instances] {
  $inst setPlacementStatus FIRM
}
check_macros

# taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# pins
set assigned {}
foreach {side patterns} [list west $west_pins east $east_pins south $south_pins] {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  dict set assigned $side $names
}
set all_names {}
foreach port [get_ports *] {
  lappend all_names [get_full_name $port]
}
foreach name $all_names {
  set sides 0
  dict for {side names} $assigned {
    if {$name in $names} {
      incr sides
    }
  }
  if {$sides != 1} {
    error "port $name is given $sides edges"
  }
}
set west_top [expr {$buffer_bottom - $halo_y - $pin_corner_space}]
set east_top [expr {$profile_bottom - $halo_y - $pin_corner_space}]
set_io_pin_constraint -pin_names [dict get $assigned west] -region left:$pin_corner_space-$west_top
set_io_pin_constraint -pin_names [dict get $assigned east] -region right:$pin_corner_space-$east_top
set_io_pin_constraint -pin_names [dict get $assigned south] -region bottom:*

# each chain's ends sit at the two ends of the chain's share of the south edge
set chain_width [expr {($core_right - $core_left) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_left [expr {$core_left + $chain * $chain_width}]
  place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_vertical -location [list [expr {$chain_left + $pin_corner_space + 1.0}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_vertical -location [list [expr {$chain_left + $chain_width - $pin_corner_space - 1.0}] 0] -force_to_die_boundary
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_space

# power
source [file join [file dirname [info script]] pdn.tcl]
check_supplies $supply_nets

# scan swap
set swapped [swap_scan_flops scan_en]
puts "scan swap: $swapped flops"
global_connect

report_design_area
write_stage $::env(RESULTS_DIR) $design
