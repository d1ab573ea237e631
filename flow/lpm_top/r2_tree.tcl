source [file join [file dirname [info script]] r2_setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_scene_libraries $timing_scenes $cell_vts
read_db $::env(PLACE_DB)
read_checked_sdc $::env(SDC)
set_kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# a buffer behind each input that still meets logic after placement, as in the frozen top
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![is_flop $master] && ![$master isBlock]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    set_dont_touch [get_nets [$net getName]]
  }
}

# an output that a lane drives straight gets a buffer of its own, which the port budgets and repairs expect
foreach port [all_outputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_buffer]
      set_dont_touch $buffer
    }
  }
}

# register trees
set lanes [lane_instances [expr {$lane_columns * $lane_rows}]]
set lane_edges {}
foreach lane $lanes {
  set box [$lane getBBox]
  lappend lane_edges [$box xMin] [$box xMax]
}
set west [tcl::mathfunc::min {*}$lane_edges]
set east [tcl::mathfunc::max {*}$lane_edges]
set clock_net [[$block findBTerm clk_core] getNet]
foreach lane $lanes {
  [$lane findITerm clk_core] disconnect
}
set trees {}
foreach clock $tree_clocks {
  dict set trees $clock [build_register_tree $clock $register_tree $west $east]
}

# scan chains again, ordered by branch head now that the clones stand
set domains {}
foreach clock {clk_core clk_mgmt} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domains [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set core_flops {}
set management_flops {}
foreach inst [scan_flops] {
  if {[dict get $domains [$inst getName]] eq "clk_core"} {
    lappend core_flops $inst
  } else {
    lappend management_flops $inst
  }
}
set orders [restitch_by_head [dict create clk_core [list $core_flops $core_chains] clk_mgmt [list $management_flops $management_chains]] \
  $gate_strip_width $scan_strip_width $scan_buffer $synchronizer_first_stages]
write_chains [file join $results chains.txt] $orders
detailed_placement

# repeaters on the upper trunk levels, from the trunk buffers' legal places
set repeater_report [open [file join $results trunk_repeaters.rpt] w]
dict for {clock tree} $trees {
  dict for {region heads} [lindex $tree 0] {
    set count [repeat_trunk_levels $clock $region [dict get $register_tree repeater_cell] \
      [expr {[dict get $register_tree repeater_length] * $dbu}]]
    puts $repeater_report "$clock $region $count repeaters"
  }
}
close $repeater_report
detailed_placement

# lane tree, from a root buffer at the clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set lane_net [odb::dbNet_create $block lane_clock]
set lane_root [odb::dbInst_create $block [[ord::get_db] findMaster $lane_root_cell] lane_clock_root]
$lane_root setLocation [to_dbu $core_margin] [$pin_box yMin]
$lane_root setPlacementStatus PLACED
[$lane_root findITerm A] connect $clock_net
[$lane_root findITerm Y] connect $lane_net
foreach lane $lanes {
  [$lane findITerm clk_core] connect $lane_net
}
global_connect
clock_tree_synthesis -clk_nets lane_clock {*}[clock_tree_limits $lane_tree_skew $lane_tree_slew]
detailed_placement
set_propagated_clock [all_clocks]

# regions matched at FF on estimated wires, by delay in front of the earlier ones
proc region_mean {heads clock {scene fast}} {
  return [mean [lmap head $heads {head_arrival $head $clock $scene}]]
}

# the larger gap to the latest region over both scenes
proc region_gap {heads clock latest} {
  set gaps {}
  dict for {scene value} $latest {
    lappend gaps [expr {abs($value - [region_mean $heads $clock $scene])}]
  }
  return [tcl::mathfunc::max {*}$gaps]
}

estimate_parasitics -placement
set balance [open [file join $results balance.rpt] w]
set reference_regions {}
dict for {clock tree} $trees {
  lassign $tree regions starts root
  set region_means {}
  dict for {region heads} $regions {
    dict set region_means $region [region_mean $heads $clock]
  }
  puts $balance "$clock regions at FF on estimates: [join [lmap {region value} $region_means {format {%s %.1f} $region $value}] {, }]"
  set latest_region ""
  dict for {region value} $region_means {
    if {$latest_region eq "" || $value > [dict get $region_means $latest_region]} {
      set latest_region $region
    }
  }
  set latest [dict get $region_means $latest_region]
  dict set reference_regions $clock $latest_region
  set latest_scenes {}
  foreach scene {slow fast} {
    dict set latest_scenes $scene [region_mean [dict get $regions $latest_region] $clock $scene]
  }
  dict for {region value} $region_means {
    set start [dict get $starts $region]
    set heads [dict get $regions $region]
    set delays {}
    while {$latest - $value > $region_tolerance && [llength $delays] < $region_delay_limit} {
      set location [lmap coordinate [instance_centre $start] {expr {$coordinate / double($dbu)}}]
      set best_cell ""
      set best_gap [region_gap $heads $clock $latest_scenes]
      foreach cell $region_delay_cells {
        set trial [insert_buffer -buffer_cell $cell -load_pins [get_pins [$start getName]/A] -location $location \
          -buffer_name clock_delay_${clock}_$region -net_name clock_delay_${clock}_$region]
        estimate_parasitics -placement
        set gap [region_gap $heads $clock $latest_scenes]
        if {$gap < $best_gap} {
          set best_cell $cell
          set best_gap $gap
        }
        remove_buffer [sta::sta_to_db_inst $trial]
        estimate_parasitics -placement
      }
      if {$best_cell eq ""} {
        break
      }
      insert_buffer -buffer_cell $best_cell -load_pins [get_pins [$start getName]/A] -location $location \
        -buffer_name clock_delay_${clock}_$region -net_name clock_delay_${clock}_$region
      estimate_parasitics -placement
      lappend delays $best_cell
      set value [region_mean $heads $clock]
    }
    puts $balance [format "%s %s delay %s, then %.1f against %.1f" $clock $region \
      [expr {[llength $delays] ? "[llength $delays] cells" : {none}}] $value $latest]
  }
}
detailed_placement

# trial route, whose extracted wires time the sizing of trunks, heads and leaves
global_route -congestion_report_file [file join $results trial_congestion.rpt]
detailed_route -output_drc [file join $results trial_drc.rpt] -verbose 0
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results trial.spef]
read_spef [file join $results trial.spef]
dict for {clock tree} $trees {
  lassign $tree regions starts root
  dict for {region heads} $regions {
    puts $balance "$clock $region [llength $heads] heads, [balance_trunk $clock $region $heads fast $trunk_cells $tree_slew_limit]"
    foreach line [balance_heads $heads $clock fast $gate_head_cells $free_head_cells $leaf_cells $balance_rounds \
      $tree_slew_limit] {
      puts $balance "$clock $region [llength $heads] heads, $line"
    }
    puts $balance [format "%s %s mean %.1f" $clock $region [region_mean $heads $clock]]
  }
  set reference [dict get $reference_regions $clock]
  dict for {region heads} $regions {
    if {$region ne $reference} {
      puts $balance "$clock $region against $reference: [balance_region_delay $clock $region $heads \
        [dict get $starts $region] [dict get $regions $reference] $region_delay_swap_cells {slow fast}]"
    }
  }
}

# lanes against the top's registers on the trial wires, as in the frozen top
set register_root clock_root_clk_core/A
set offsets [lane_offsets $lanes $timing_scenes]
puts $balance "lanes from the top on the trial route: [format_offsets $offsets]"

# the trial wires go, and the lane's delay is chosen on estimates by the shift it gives
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
estimate_parasitics -placement

proc root_shift {scenes} {
  global register_root
  set shifts {}
  dict for {scene corner} $scenes {
    set lane [midway_arrival [get_pins lane_clock_root/A] clk_core $scene]
    dict set shifts $scene [expr {$lane - [midway_arrival [get_pins $register_root] clk_core $scene]}]
  }
  return $shifts
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
}

set delayed [expr {[mean [dict values $offsets]] < 0 ? "lane_clock_root/A" : $register_root}]
set location [list $core_margin [to_microns [$pin_box yMin]]]
set base_shift [root_shift $timing_scenes]
set delays {}
while {[worst_offset $offsets] > $clock_balance_tolerance && [llength $delays] < $clock_delay_limit} {
  set best_cell ""
  set best_offsets $offsets
  foreach cell $clock_delay_cells {
    set trial [insert_buffer -buffer_cell $cell -load_pins [get_pins $delayed] -location $location \
      -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
    set shift [root_shift $timing_scenes]
    set trial_offsets [dict map {scene offset} $offsets {
      expr {$offset + [dict get $shift $scene] - [dict get $base_shift $scene]}
    }]
    if {[worst_offset $trial_offsets] < [worst_offset $best_offsets]} {
      set best_cell $cell
      set best_offsets $trial_offsets
    }
    remove_buffer [sta::sta_to_db_inst $trial]
  }
  if {$best_cell eq ""} {
    break
  }
  insert_buffer -buffer_cell $best_cell -load_pins [get_pins $delayed] -location $location -buffer_name clock_delay -net_name clock_delay
  estimate_parasitics -placement
  set base_shift [root_shift $timing_scenes]
  set offsets $best_offsets
  lappend delays $best_cell
}
puts $balance "delay before $delayed: [expr {[llength $delays] ? [join $delays {, }] : {none}}]"
puts $balance "lanes from the top expected on routed wires: [format_offsets $offsets]"
close $balance
detailed_placement
estimate_parasitics -placement

write_stage $results $design
