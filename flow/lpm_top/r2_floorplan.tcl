source [file join [file dirname [info script]] r2_setup.tcl]

read_corner_libraries SS $cell_vts $srams
read_liberty $::env(LANE_LIB)
read_verilog $::env(NETLIST)
link_design $design
read_checked_sdc $::env(SDC)
set_kit_wire_values
set_dont_use $dont_use

# outline
set block [ord::get_db_block]
set lanes [lane_instances [expr {$lane_columns * $lane_rows}]]
set lane_master_db [[ord::get_db] findMaster $lane_master]
set lane_width [to_microns [$lane_master_db getWidth]]
set lane_height [to_microns [$lane_master_db getHeight]]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]

# lane corners sit on the tracks of the lane's edge pins
set x_step [layer_pitch $pin_layer_vertical]
set y_step [layer_pitch $pin_layer_horizontal]
set lane_left [snap_to_step $strip_width $x_step up]
set lane_bottom [snap_to_step $lane_channel $y_step up]
set column_pitch [snap_to_step [expr {$lane_width + $lane_channel}] $x_step up]
set row_pitch [snap_to_step [expr {$lane_height + $lane_channel}] $y_step up]
if {$row_pitch - $lane_height > $lane_channel_limit} {
  set row_pitch [snap_to_step [expr {$lane_height + $lane_channel}] $y_step down]
}
set column_channel [expr {$column_pitch - $lane_width}]
set row_channel [expr {$row_pitch - $lane_height}]
foreach channel [list $column_channel $row_channel $lane_bottom] {
  if {$channel > $lane_channel_limit} {
    error "a channel of $channel um exceeds $lane_channel_limit um"
  }
}

set lanes_top [expr {$lane_bottom + ($lane_rows - 1) * $row_pitch + $lane_height}]
set height [snap_to_step [expr {$lanes_top + $core_margin}] $row_height up]
set keepout_side [snap_to_step [expr {$height * $keepout_share}] $row_height up]
set column_left [expr {$lane_left + ($lane_columns - 1) * $column_pitch + $lane_width + $lane_channel}]

# the die is the kit update's, whatever the new netlist's area
set start_def [open $::env(START_DEF)]
set start_die {}
while {[gets $start_def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> start_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set start_die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($start_units)}}]
    break
  }
}
close $start_def
if {[llength $start_die] != 4} {
  error "no die area in $::env(START_DEF)"
}
if {abs([lindex $start_die 3] - $height) > 1e-6} {
  error "the outline gives a height of $height um against [lindex $start_die 3] um in $::env(START_DEF)"
}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set top_area [expr {$top_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set logic_height [expr {$height - $keepout_side - $core_margin}]
set width [lindex $start_die 2]
set column_width [expr {$width - $column_left}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] \
  -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# lanes
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  set x [expr {$lane_left + ($lane % $lane_columns) * $column_pitch}]
  set y [expr {$lane_bottom + ($lane / $lane_columns) * $row_pitch}]
  place_macro -macro_name u_lane$lane -location [list $x $y] -orientation R0 -exact
  [lindex $lanes $lane] setPlacementStatus FIRM
}
check_macros

# keep-out
set keepout [list [expr {$width - $keepout_side}] [expr {$height - $keepout_side}] $width $height]
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {to_dbu $value}]
  }
}

# rows that reach into the keep-out or its halo end a halo short of it
lassign $lane_halo halo_x halo_y
set keepout_left [to_dbu [expr {[lindex $keepout 0] - $halo_x}]]
set keepout_bottom [to_dbu [expr {[lindex $keepout 1] - $halo_y}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_left - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# scan swap
# the swap makes new instances, so it comes ahead of the strip's group
set swapped [swap_scan_flops_except scan_en $unscanned_flops]
puts "scan swap: $swapped flops"

# tap port registers
# a port register is a register reached from a tap input through the gates of the port's take logic, or tap_ready's driver
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set port_registers {}
foreach name [port_names {tap_valid tap_field* tap_symbol*}] {
  set frontier [list [[$block findBTerm $name] getNet]]
  for {set level 0} {$level <= $port_logic_depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $registers [$inst getName]]} {
          dict set port_registers [$inst getName] $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
foreach iterm [[[$block findBTerm tap_ready] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    dict set port_registers [[$iterm getInst] getName] [$iterm getInst]
  }
}
set strip [list $core_margin $core_margin [expr {$lane_left - $halo_x}] [expr {$height - $core_margin}]]
set strip_region [odb::dbRegion_create $block tap_strip]
odb::dbBox_create $strip_region {*}[lmap value $strip {to_dbu $value}]
set strip_group [odb::dbGroup_create $strip_region tap_strip]
foreach inst [dict values $port_registers] {
  $strip_group addInst $inst
}
puts "tap port registers in the strip: [dict size $port_registers]"

# tap pins
# each row's two groups stack up from the row's south edge, lane 2r first, so that the pins run in lane order
# and lane 2r+1's bus turns into the channel south of the row
set tap_length [expr {52 * $tap_pin_pitch}]
set groups {}
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  set row_bottom [expr {$lane_bottom + ($lane / $lane_columns) * $row_pitch}]
  set start [expr {$row_bottom + ($lane % $lane_columns) * ($tap_length + $pin_group_gap)}]
  lappend groups [list $lane [expr {$start + $tap_length / 2.0}] $tap_length]
}
set middle_length [expr {[llength $middle_pins] * $tap_pin_pitch * 4}]
lappend groups [list middle [expr {$height / 2.0}] $middle_length]

set ordered [lsort -real -index 1 $groups]
set placed_groups {}
set end [expr {$core_margin + $pin_group_gap}]
foreach group $ordered {
  lassign $group name centre length
  set start [expr {max($centre - $length / 2.0, $end)}]
  lappend placed_groups [list $name $start]
  set end [expr {$start + $length + $pin_group_gap}]
}
if {$end > $height - $core_margin} {
  error "tap pin groups run past the north end of the west edge"
}
foreach group $placed_groups {
  lassign $group name start
  if {$name eq "middle"} {
    place_edge_pins $middle_pins west $start [expr {$tap_pin_pitch * 4}] $pin_layer_horizontal
  } else {
    set names [concat [bit_names tap_field [expr {40 * $name}] 40] [bit_names tap_symbol [expr {12 * $name}] 12]]
    place_edge_pins $names west $start $tap_pin_pitch $pin_layer_horizontal
  }
}

# south pins under the top logic, scan to the west of management
set scan_names [port_names $scan_pins]
set management_names [port_names $management_pins]
set south_length [expr {([llength $scan_names] + [llength $management_names]) * $south_pin_pitch + $pin_group_gap}]
set south_start [expr {$column_left + ($column_width - $south_length) / 2.0}]
set scan_end [place_edge_pins $scan_names south $south_start $south_pin_pitch $pin_layer_vertical]
place_edge_pins $management_names south [expr {$scan_end + $south_pin_pitch + $pin_group_gap}] $south_pin_pitch $pin_layer_vertical
check_pins_placed

# power
source [file join [file dirname [info script]] pdn.tcl]
global_connect
check_keepout $keepout
check_supplies $supply_nets

# report
set outline [open [file join $::env(RESULTS_DIR) outline.rpt] w]
puts $outline [format "die %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
puts $outline [format "lane %.3f x %.3f um" $lane_width $lane_height]
puts $outline [format "channels %.3f um between columns, %.3f um between rows, %.3f um south of row 0" $column_channel $row_channel $lane_bottom]
puts $outline [format "strip %.3f um" $lane_left]
puts $outline [format "keep-out %.3f um square at %.3f %.3f" $keepout_side {*}[lrange $keepout 0 1]]
puts $outline [format "east column %.3f um wide from %.3f um" $column_width $column_left]
puts $outline [format "top cell area %.1f um2" $top_area]
puts $outline [format "top logic region %.1f um2, utilization %.3f" [expr {$column_width * $logic_height}] [expr {$top_area / ($column_width * $logic_height)}]]
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  set box [[lindex $lanes $lane] getBBox]
  puts $outline [format "u_lane%d at %.3f %.3f" $lane [to_microns [$box xMin]] [to_microns [$box yMin]]]
}
close $outline

write_stage $::env(RESULTS_DIR) $design
