# timing scenes, each with the lane's view of its corner
set timing_scenes {slow SS fast FF}

# port buffers, clock tree and repair
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_max_skew 20
# the routed slew at a clock gate of the decoder came out at 63 ps at TT against the tree builder's 50 at SS
set clock_max_slew 40
set lane_root_cell BUFx12f_ASAP7_75t_R
set lane_tree_skew 5
# the lane's clock pin carries 10 fF, and its insertion delay grows with the slew there
set lane_tree_slew 30
set clock_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set clock_delay_limit 8
set clock_balance_tolerance 10
set hold_cells {HB*}
set hold_margin 10

# clock limits at sign-off: slew at typical, and the port registers' distance from the mean arrival at every corner
set clock_slew_corner TT
set clock_slew_limit 60
set port_skew_share 0.05
set port_skew_limit 30
# top and lane registers are clocked within this of each other
set lane_skew_limit 30

# routing and fill
set route_threads 8
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
