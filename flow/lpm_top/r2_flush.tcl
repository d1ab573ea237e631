# the edit's procedures come first, so that r2_setup.tcl's wire values for the update replace kit_eco.tcl's
source [file join [file dirname [file dirname [file normalize [info script]]]] lib kit_eco.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] lib functional_eco.tcl]
source [file join [file dirname [info script]] r2_setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $route_threads
read_scene_libraries $timing_scenes $cell_vts
read_db $::env(EGRESS_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set keepout [keepout_box]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set scenes [dict keys $timing_scenes]
set banned [read_banned_cells $::env(KIT_DONT_USE)]

# timing before, on the egress stage's extracted wires
read_spef $::env(EGRESS_SPEF)
report_scene_slacks [file join $results slack_before.rpt] $scenes

# the one driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# a cell of another kind in place of an old one, on its spot, with the old cell's nets on the pins kept and
# the rest as given by pin-net pairs
proc replace_cell {block old master kept connections} {
  set name [$old getName]
  set location [$old getLocation]
  set orient [$old getOrient]
  foreach pin $kept {
    dict set connections $pin [pin_net $old $pin]
  }
  odb::dbInst_destroy $old
  return [place_rebuilt $block [kit_master {*}$master] $name $location $orient $connections]
}

# the cells of a kind that read every net given
proc loads_of_kind {nets kind} {
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $kind [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? [$other getNet] : ""}}]
    set on_all 1
    foreach net $nets {
      if {$net ni $inputs} {
        set on_all 0
      }
    }
    if {$on_all} {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# The mended RTL gives each FIFO side a phase register for its own request and an acknowledge phase register
# for the far request, and two more bits in each flush synchronizer that carry them to the far side. In each
# side:
#   phase.D = (side_rst_n | req) ? phase : (far_ack & ~far_ack_phase)
#   ack_phase.D = far_req ? far_phase : ack_phase
#   answered = req & far_ack & (far_ack_phase == phase), which the acked register and the clear take in place
#   of req & far_ack
# Synthesis made the acknowledged term a NOR2 of the request's and the far acknowledge's QNs, and the clear
# either an OAI21 of those two QNs with the far request's QN or a NOR2 of the far request and the acknowledged
# term. The edit takes these forms as found and stops on any other. The registers of every side come first,
# then the synchronizers of the far phases, then the logic.
proc add_phases {block side} {
  set acked [find_inst $block "$side.acked\$_DFF_P_"]
  set clock [pin_net $acked CLK]
  set scan_enable [pin_net $acked SE]
  set nets {}
  set cells {}
  foreach name {phase ack_phase} {
    set low [new_net $block "${side}_eco_${name}_n"]
    set next [new_net $block "${side}_eco_${name}_d"]
    set high [new_net $block "${side}_eco_${name}"]
    lappend cells [add_cell $block {SDFHx1 R} "$side.$name\$_DFFE_PP_" $acked \
      [list CLK $clock D $next SE $scan_enable QN $low]]
    lappend cells [add_cell $block {INVx1 R} "${side}_eco_${name}_inv" $acked [list A $low Y $high]]
    dict set nets $name [list $low $next $high]
  }
  return [list $cells $nets]
}

# the far side's phase and acknowledge phase through bits 2 and 3 of the synchronizer into this side
proc add_far_phases {block sync far_phase far_ack_phase} {
  set first_old [find_inst $block "$sync.stage1\[1\]\$_DFF_P_"]
  set second_old [find_inst $block "$sync.stage2\[1\]\$_DFF_P_"]
  set scan_enable [pin_net $first_old SE]
  set cells {}
  set outputs {}
  foreach bit {2 3} source [list $far_phase $far_ack_phase] {
    set first_n [new_net $block "${sync}_eco_stage1_${bit}_n"]
    set first [new_net $block "${sync}_eco_stage1_$bit"]
    set second_n [new_net $block "${sync}_eco_stage2_${bit}_n"]
    lappend cells [add_cell $block {SDFHx1 R} "$sync.stage1\[$bit\]\$_DFF_P_" $first_old \
      [list CLK [pin_net $first_old CLK] D $source SE $scan_enable QN $first_n]]
    lappend cells [add_cell $block {INVx1 R} "${sync}_eco_stage1_${bit}_inv" $second_old [list A $first_n Y $first]]
    lappend cells [add_cell $block {SDFHx1 R} "$sync.stage2\[$bit\]\$_DFF_P_" $second_old \
      [list CLK [pin_net $second_old CLK] D $first SE $scan_enable QN $second_n]]
    lappend outputs $second_n
  }
  return [list $cells {*}$outputs]
}

proc mend_side {block side sync bridge phases far_phase_n far_ack_phase_n} {
  lassign [dict get $phases phase] phase_n phase_d
  lassign [dict get $phases ack_phase] ack_phase_n ack_phase_d
  set req [find_inst $block "$side.req\$_DFFE_PP_"]
  set acked [find_inst $block "$side.acked\$_DFF_P_"]
  set seen [find_inst $block "$side.far_req_seen\$_DFF_P_"]
  set far_req_stage [find_inst $block "$sync.stage2\[1\]\$_DFF_P_"]
  set far_ack_stage [find_inst $block "$sync.stage2\[0\]\$_DFF_P_"]

  set req_n [pin_net $req QN]
  set far_ack_n [pin_net $far_ack_stage QN]
  set far_req_raw [pin_net $far_req_stage QN]
  set req_high [output_net [only_load [list $req_n] INV* "the request of $side"]]
  set side_stage [find_inst $block "$bridge.u_sync.hold_stage\[1\]\$_DFF_P_"]
  set running [output_net [only_load [list [pin_net $side_stage QN]] NAND2* "the side reset of $bridge"]]

  # the gates that the edit changes, checked against the forms above
  set far_req_high [pin_net $seen D]
  set far_req_inverter [net_driver $far_req_high]
  if {![string match INV* [[$far_req_inverter getMaster] getName]]} {
    error "the far-seen register of $side does not take an inverter of the far request's QN"
  }
  set far_req_n [pin_net $far_req_inverter A]
  if {$far_req_n ne $far_req_raw && [pin_net [net_driver $far_req_n] A] ne $far_req_raw} {
    error "the far-seen register of $side does not take the far request"
  }
  set acked_gate [net_driver [pin_net $acked D]]
  if {![string match NOR2* [[$acked_gate getMaster] getName]] || [lsort [list [pin_net $acked_gate A] [pin_net $acked_gate B]]] ne [lsort [list $req_n $far_ack_n]]} {
    error "the acked register of $side does not take the NOR2 of the request's and far acknowledge's QNs"
  }
  set clear_gates [loads_of_kind [list $req_n $far_ack_n] OAI21*]
  if {[llength $clear_gates] == 1} {
    set clear_gate [lindex $clear_gates 0]
    if {[pin_net $clear_gate B] ni [list $far_req_n $far_req_raw]} {
      error "the clear of $side does not read the far request's QN"
    }
  } elseif {[llength $clear_gates] == 0} {
    set clear_gate {}
    only_load [list [pin_net $acked D] $far_req_high] NOR2* "the inverse pointer clear of $side"
  } else {
    error "[llength $clear_gates] OAI21 cells read the request and far acknowledge of $side"
  }
  set cells {}

  # answered: the acknowledged term with the phases matched, for the acked register and the clear
  set mismatch [new_net $block "${side}_eco_phase_mismatch"]
  lappend cells [add_cell $block {XOR2xp5 R} "${side}_eco_phase_xor" $acked [list A $far_ack_phase_n B $phase_n Y $mismatch]]
  lappend cells [replace_cell $block $acked_gate {NOR3xp33 R} {A B Y} [list C $mismatch]]
  if {$clear_gate ne ""} {
    lappend cells [replace_cell $block $clear_gate {OAI31xp33 R} {B Y} \
      [list A1 [pin_net $clear_gate A1] A2 [pin_net $clear_gate A2] A3 $mismatch]]
  }

  # phase of a new request, set on the edge that raises it: kept while the side runs or requests, else the
  # other phase than a far acknowledge seen high, or 0
  set far_ack_phase_high [new_net $block "${side}_eco_far_ack_phase"]
  lappend cells [add_cell $block {INVx1 R} "${side}_eco_far_ack_phase_inv" $req [list A $far_ack_phase_n Y $far_ack_phase_high]]
  set stale_low [new_net $block "${side}_eco_stale_n"]
  lappend cells [add_cell $block {OR2x2 R} "${side}_eco_stale_or" $req [list A $far_ack_n B $far_ack_phase_high Y $stale_low]]
  set keep [new_net $block "${side}_eco_phase_keep"]
  set keep_n [new_net $block "${side}_eco_phase_keep_n"]
  lappend cells [add_cell $block {OR2x2 R} "${side}_eco_phase_keep_or" $req [list A $running B $req_high Y $keep]]
  lappend cells [add_cell $block {NOR2xp33 R} "${side}_eco_phase_keep_nor" $req [list A $running B $req_high Y $keep_n]]
  lappend cells [add_cell $block {AOI22xp5 R} "${side}_eco_phase_next" $req \
    [list A1 $keep A2 $phase_n B1 $keep_n B2 $stale_low Y $phase_d]]

  # phase of the far request, taken while it is seen
  lappend cells [add_cell $block {AOI22xp5 R} "${side}_eco_ack_phase_next" $acked \
    [list A1 $far_req_high A2 $far_phase_n B1 $far_req_n B2 $ack_phase_n Y $ack_phase_d]]
  return $cells
}

# The six new registers of a side's domain go into the chain ahead of the side's acked register, each scanned
# from the QN before it. Six inversions leave the acked register and every later one with their polarity.
proc chain_phases {block side sync} {
  set acked [find_inst $block "$side.acked\$_DFF_P_"]
  set previous [pin_net $acked SI]
  foreach name [phase_chain_names $side $sync] {
    set inst [find_inst $block [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  [$acked findITerm SI] disconnect
  [$acked findITerm SI] connect $previous
}

proc phase_chain_names {side sync} {
  return [list "$side.phase\$_DFFE_PP_" "$side.ack_phase\$_DFFE_PP_" "$sync.stage1\[2\]\$_DFF_P_" \
    "$sync.stage2\[2\]\$_DFF_P_" "$sync.stage1\[3\]\$_DFF_P_" "$sync.stage2\[3\]\$_DFF_P_"]
}

# Buffers and inverters whose output reaches no load but other such cells. The first cell of each chain keeps
# its place when the net that it hangs on carries a hold path at FF under the margin given, because that
# net's load is part of the path's delay; the rest go.
proc unloaded_cells {block hold_margin} {
  set dead {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $dead $name] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        continue
      }
      set live 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
            set live 1
          }
        }
      }
      if {!$live} {
        dict set dead $name $inst
        set grown 1
      }
    }
  }
  set kept {}
  dict for {name inst} $dead {
    set head 0
    foreach iterm [[pin_net $inst A] getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
        set head 1
      }
    }
    if {!$head} {
      continue
    }
    set driver {}
    foreach iterm [[pin_net $inst A] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq ""} {
      continue
    }
    set paths [find_timing_paths -through [get_pins $driver] -path_delay min -scenes fast -group_path_count 1]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < $hold_margin} {
      dict set kept $name [format "%s on %s, %.1f ps" [[$inst getMaster] getName] $driver [get_property [lindex $paths 0] slack]]
    }
  }
  return [list [dict keys $dead] $kept]
}

proc remove_cells {block names} {
  set removed {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend removed "$name [[$inst getMaster] getName]"
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# the chain files after the edit: each side's six registers ahead of its acked register, with the parity of
# inversions ahead of each
proc write_chains {in_path out_path groups} {
  set in [open $in_path]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set chains {}
  set current -1
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
      incr current
      dict set chains $current header [join [lrange $fields 0 3]]
      dict set chains $current flops {}
      continue
    }
    dict with chains $current {
      lappend flops [lrange $fields 1 2]
    }
  }
  set out [open $out_path w]
  set inserted 0
  dict for {index chain} $chains {
    set flops {}
    foreach flop [dict get $chain flops] {
      lassign $flop name parity
      foreach {side sync} $groups {
        if {$name eq "$side.acked\$_DFF_P_"} {
          set own $parity
          foreach new [phase_chain_names $side $sync] {
            lappend flops [list $new $own]
            set own [expr {1 - $own}]
            incr inserted
          }
        }
      }
      lappend flops [list $name $parity]
    }
    puts $out "[dict get $chain header] [llength $flops]"
    set position 0
    foreach flop $flops {
      puts $out "$position [lindex $flop 0] [lindex $flop 1]"
      incr position
    }
  }
  close $out
  set expected [expr {3 * [llength $groups]}]
  if {$inserted != $expected} {
    error "$inserted registers placed in the chain files, $expected expected"
  }
}

# the edit, with the router tracking every net that it changes
# each side with the synchronizer that brings the far side's levels into its domain, its bridge, and the far side
set sides {
  u_cfg_fifo.u_wr_flush u_cfg_fifo.u_rd_flush_sync u_rst_mgmt u_cfg_fifo.u_rd_flush
  u_cfg_fifo.u_rd_flush u_cfg_fifo.u_wr_flush_sync u_rst_core u_cfg_fifo.u_wr_flush
  u_res_fifo.u_wr_flush u_res_fifo.u_rd_flush_sync u_rst_core u_res_fifo.u_rd_flush
  u_res_fifo.u_rd_flush u_res_fifo.u_wr_flush_sync u_rst_mgmt u_res_fifo.u_wr_flush
}
# the cells without a load, chosen on the egress stage's timing before any edit
set unloaded_hold_margin 20
lassign [unloaded_cells $block $unloaded_hold_margin] unloaded unloaded_kept

remove_fillers
global_route -start_incremental
set places_before [cell_places $block]
set pins_before [net_pins $block]
set new_cells {}
set phases {}
foreach {side sync bridge far_side} $sides {
  lassign [add_phases $block $side] cells nets
  dict set phases $side $nets
  lappend new_cells {*}$cells
}
set far_phases {}
foreach {side sync bridge far_side} $sides {
  set far [dict get $phases $far_side]
  lassign [add_far_phases $block $sync [lindex [dict get $far phase] 2] [lindex [dict get $far ack_phase] 2]] \
    cells far_phase_n far_ack_phase_n
  dict set far_phases $side [list $far_phase_n $far_ack_phase_n]
  lappend new_cells {*}$cells
}
foreach {side sync bridge far_side} $sides {
  lappend new_cells {*}[mend_side $block $side $sync $bridge [dict get $phases $side] {*}[dict get $far_phases $side]]
  chain_phases $block $side $sync
}
set doomed {}
foreach name $unloaded {
  if {![dict exists $unloaded_kept $name]} {
    lappend doomed $name
  }
}
set removed [remove_cells $block $doomed]
set listing [open [file join $results unloaded.rpt] w]
puts $listing [join $removed \n]
dict for {name kept} $unloaded_kept {
  puts $listing "kept $name $kept"
}
close $listing
write_chains $::env(EGRESS_CHAINS) [file join $results chains.txt] [concat {*}[lmap {side sync bridge far_side} $sides {list $side $sync}]]
legalize_changed $block $new_cells

# changed cells, and the nets whose pins changed or moved, routed again
lassign [clear_changed_nets $block $places_before $pins_before $results] counts rerouted
route_changed_nets $block $results

# fill and final checks
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_keepout $keepout
check_pins_placed
check_supplies $supply_nets
check_constraints [file join $results constraints.rpt]
drt::check_drc -output_file [file join $results drc_final.rpt]
check_router_drc [file join $results drc_final.rpt]
set left [banned_instances $block $banned]
if {[llength $left] > 0} {
  error "[llength $left] banned instances after the edit, [lindex $left 0] first"
}

write_stage $results $design
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results $design.v]

# timing on wires extracted with the update's rules
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef [file join $results $design.spef]
read_spef [file join $results $design.spef]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > [file join $results timing.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [file join $results timing.rpt]
report_scene_slacks [file join $results slack.rpt] $scenes
set paths [file join $results new_paths.rpt]
close [open $paths w]
foreach inst $new_cells {
  set name [$inst getName]
  foreach side {max min} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      report_checks -path_delay $side -from [get_cells $name] -format end -digits 1 >> $paths
      report_checks -path_delay $side -to [get_cells $name] -format end -digits 1 >> $paths
    } else {
      report_checks -path_delay $side -through [get_pins $name/Y] -format end -digits 1 >> $paths
    }
  }
}
tee -file [file join $results summary.rpt] {report_design_area}
set summary [open [file join $results flush.rpt] w]
puts $summary [format "cells: %d added, %d removed, %d resized, %d moved; %d nets routed again; of the removed, %d buffers and inverters without a load; %d such cells kept on nets under %d ps of hold at FF" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $rerouted [llength $removed] \
  [dict size $unloaded_kept] $unloaded_hold_margin]
close $summary
foreach report {flush.rpt slack_before.rpt slack.rpt} {
  puts [read_file [file join $results $report]]
}

# test_mode and scan_en switch between the modes, so their nets are checked free of the func constants
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file [file join $results electrical.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim [read_file [file join $results electrical.rpt]]] ne ""} {
  error "slew, load or fanout limits are broken, see [file join $results electrical.rpt]"
}
