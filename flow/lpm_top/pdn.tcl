lassign $supply_nets power ground
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground
# the kit gives M8 and M9 no resistance, which stops drop analysis, so they take the extraction rules' values
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# rails and low straps, cut at the lanes
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid top -layer M6 {*}[strap_options $m6_strap]

# connectors and mesh over the whole die
# the mesh is shifted so that its last M8 and M9 straps run along the keep-out's south and west sides, as its ring
add_pdn_stripe -grid top -layer M7 {*}[strap_options $m7_strap]
set core [[ord::get_db_block] getCoreArea]
lassign $keepout keepout_left keepout_bottom
foreach {layer settings origin edge} [list M8 $m8_strap [to_microns [$core yMin]] $keepout_bottom M9 $m9_strap [to_microns [$core xMin]] $keepout_left] {
  set strap_width [dict get $settings width]
  set strap_step [expr {$strap_width + [dict get $settings spacing]}]
  set offset [expr {fmod($edge - $keepout_clearance - $strap_width / 2.0 - $origin, $strap_step)}]
  if {$offset < $strap_width / 2.0} {
    set offset [expr {$offset + $strap_step}]
  }
  dict set settings offset [format %.3f $offset]
  add_pdn_stripe -grid top -layer $layer {*}[strap_options $settings]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# lane supplies
# the M7 connectors land on each lane's M6 pins, and the halo keeps the low straps clear of the lane's edge
define_pdn_grid -name lane -voltage_domains CORE -macro -cells $lane_master -grid_over_boundary -halo $lane_halo
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
