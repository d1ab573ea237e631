create_clock -name clk_core -period 10000 [get_ports clk_core]

# the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is static, set before a scan test and held through it, so each mode fixes it and no path from it is timed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# scan chains
set_input_delay {*}$core_arrival -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
