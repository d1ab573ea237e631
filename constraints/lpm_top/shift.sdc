create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]

# the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is static, set before a scan test and held through it, so each mode fixes it and no path from it is timed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# crossings
# the scan clocks are not related either, so each crossing is bounded by one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# no hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]

# scan chains
set_input_delay {*}$core_arrival -max 2000 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 2000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$mgmt_arrival -max 2000 $mgmt_scan_in
set_input_delay {*}$mgmt_arrival -min 0 $mgmt_scan_in
set_output_delay {*}$mgmt_arrival -max 2000 $mgmt_scan_out
set_output_delay {*}$mgmt_arrival -min 0 $mgmt_scan_out
