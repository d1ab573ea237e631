create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_mgmt -period 2500 [get_ports clk_mgmt]

# scan shift is off in function
set_case_analysis 0 [get_ports scan_en]
# test_mode is static, set before a scan test and held through it, so each mode fixes it and no path from it is timed
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# crossings
# the clocks are asynchronous, so each crossing is bounded by the core period, within which a Gray pointer or a held FIFO word settles before the far side samples it
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# no hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]

# scan chains
# a scan flop checks setup at its scan input whatever the enable, so the chain ends are timed in function too, and they are static there
set_input_delay {*}$core_arrival -max 100 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 100 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$mgmt_arrival -max 100 $mgmt_scan_in
set_input_delay {*}$mgmt_arrival -min 0 $mgmt_scan_in
set_output_delay {*}$mgmt_arrival -max 100 $mgmt_scan_out
set_output_delay {*}$mgmt_arrival -min 0 $mgmt_scan_out
