set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 8 [get_clocks clk_mgmt]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set mgmt_arrival [at_mean_arrival clk_mgmt]

# snapshot tap on clk_core
set tap_inputs [get_ports {tap_valid tap_field* tap_symbol*}]
set_input_delay {*}$core_arrival -max 380 $tap_inputs
set_input_delay {*}$core_arrival -min 0 $tap_inputs
set_output_delay {*}$core_arrival -max 420 [get_ports tap_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports tap_ready]

# configuration and result streams on clk_mgmt
set stream_inputs [get_ports {cfg_valid cfg_data* cfg_last res_ready}]
set stream_outputs [get_ports {cfg_ready res_valid res_data* res_last}]
set_input_delay {*}$mgmt_arrival -max 1100 $stream_inputs
set_input_delay {*}$mgmt_arrival -min 0 $stream_inputs
set_output_delay {*}$mgmt_arrival -max 1200 $stream_outputs
set_output_delay {*}$mgmt_arrival -min 0 $stream_outputs

# resets
# rst_core_n asserts asynchronously and releases through its synchronizer, so its pin is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_mgmt_n likewise, bounded by one management period
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_mgmt_n]
set_false_path -hold -from [get_ports rst_mgmt_n]

# scan chains 0 to 19 on clk_core and 20 on clk_mgmt
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set mgmt_scan_in [get_ports {scan_in[20]}]
set mgmt_scan_out [get_ports {scan_out[20]}]
