set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have one view for every corner, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

# channel from and to the top's registers
set channel_inputs [get_ports {rst_sync_n ing_valid ing_field* ing_symbol* coef_taps* coef_scale* ctl_load ctl_first ctl_hold ctl_bins* prof_req prof_addr*}]
set channel_outputs [get_ports {ing_release ctl_busy ctl_done prof_valid prof_data*}]
set_input_delay {*}$core_arrival -max 600 $channel_inputs
set_input_delay {*}$core_arrival -min 0 $channel_inputs
set_output_delay {*}$core_arrival -max 600 $channel_outputs
set_output_delay {*}$core_arrival -min 0 $channel_outputs
