# scan order
set gate_strip_width 40.0

# the far-pin synchronizers of the patched reset bridges clear asynchronously too
set unscanned_flops {*.u_sync.sync_stage* *.u_far_sync.sync_stage*}

# register trees: a leaf buffer for every 16 registers, a branch head for every 6 leaves, trunk buffers of fanout 6
set register_tree {
  leaf_size 16 head_size 6 trunk_size 6 leaf_cell BUFx4_ASAP7_75t_L free_head_cell BUFx6f_ASAP7_75t_L
  trunk_cell BUFx12f_ASAP7_75t_L repeater_cell BUFx12f_ASAP7_75t_L repeater_length 70 root_cell BUFx16f_ASAP7_75t_L
  core_margin 1.08 trunk_span 60 leaf_span 30 head_span 60
}
set tree_clocks {clk_core clk_mgmt}
set gate_head_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set free_head_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set balance_rounds 2
set region_tolerance 3
set region_delay_limit 16
set trunk_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# tap inputs and tap_ready, sized at FF in the clock-tree stage
set tap_delay_cell BUFx2_ASAP7_75t_R
set tap_hold_margin 22

# hold repair aims 7 ps past the 10 ps margin: the routing of its own buffers takes back about 1 ps, and the
# sign-off's extraction reads up to 6 ps less hold than the layout's own from the tap port registers into the
# channel registers (r2-24: +7.8 ps against +13.7 ps)
set r2_hold_margin 17
# delay in front of a region in the tree's own threshold voltage, so that it scales as the tree does between corners
set region_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# on the trial route the region delays are resized among threshold voltages, whose delays scale differently
set region_delay_swap_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set tree_vts {SL L R}

# the tree's cells are chosen within this slew at every corner on the trial route, 10 ps under the clock slew limit
# that the routed tree must meet at SS
set tree_slew_limit 50
