set design lpm_lane
set threads 4
set cell_vts {R L SL}
set srams {fakeram_256x64 fakeram7_128x64}

# floorplan
set utilization 0.54
set aspect_ratio 0.44
set core_margin {0.27 0.27 0.216 0.216}
set buffer_srams {u_rx_buf0 u_ref_buf0 u_rx_buf1 u_ref_buf1}
set profile_sram u_profile
set register_column 12.0
set macro_halo {2.0 2.0}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set west_pins {clk_core rst_sync_n ing_valid ing_field* ing_symbol* ing_release}
set east_pins {coef_taps* coef_scale* ctl_* prof_*}
set south_pins {scan_en test_mode scan_in* scan_out*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_space 2.0

# power
set supply_nets {VDD VSS}
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}

# routing
set min_routing_layer M2
set max_routing_layer M6

# scan
set scan_chains 2
set scan_max_length 2000
set scan_strip_width 10.0
set scan_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.62
set dont_use {DFFHQx4* DFFLQx4* HB*}

# clock tree and repair
set timing_scenes {slow SS fast FF}
set clock_max_skew 20
set clock_max_slew 50
# the delay cells, free in hold repair alone
set hold_cells {HB*}
set hold_margin 10

# clock limits, slew at typical and the port registers' distance from the mean arrival at every corner
set clock_slew_corner TT
set clock_slew_limit 60
set port_skew_share 0.05
set port_skew_limit 30

# detailed routing and fill
set route_threads 8
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
