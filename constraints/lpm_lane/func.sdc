create_clock -name clk_core -period 941 [get_ports clk_core]

# scan shift is off in function
set_case_analysis 0 [get_ports scan_en]
# test_mode is static, set before a scan test and held through it, so each mode fixes it and no path from it is timed
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# scan chains
# a scan flop checks setup at its scan input whatever the enable, so the chain ends keep the channel budget in function
set_input_delay {*}$core_arrival -max 600 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 600 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
