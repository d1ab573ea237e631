set design lpm_top
set lane_master lpm_lane
set threads 4
set cell_vts {R L SL}
set srams {}

# floorplan
set lane_columns 2
set lane_rows 4
set lane_channel 10.0
set lane_channel_limit 12.0
set strip_width 15.0
set keepout_share 0.2
set core_margin 1.08
set top_utilization 0.5
set lane_halo {1.08 1.08}
set port_logic_depth 8
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_pin_pitch 0.144
set middle_pins {clk_core rst_core_n tap_valid tap_ready}
set pin_group_gap 1.0
set south_pin_pitch 0.48
set scan_pins {scan_en test_mode scan_in* scan_out*}
set management_pins {clk_mgmt rst_mgmt_n cfg_* res_*}

# power
set supply_nets {VDD VSS}
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
# drop analysis takes each lane's current in at the middle of its M6 pins, from where it runs along M6 to the
# nearest connector and up through the mesh to the bumps, so the connectors stand at half their first pitch
# and the mesh straps closer, at the 1.0 um spacing that the kit asks between straps over 1 um wide
set m7_strap {width 0.544 spacing 0.32 pitch 5.4 offset 2.0}
set m8_strap {width 1.6 spacing 1.0 pitch 5.2}
set m9_strap {width 1.6 spacing 1.0 pitch 5.2}
# a strap 1 um from the keep-out got no vias and was trimmed away, so the ring keeps 2 um
set keepout_clearance 2.0
# the default cuts between M6 and M7 stand closer than the V6 spacing rule allows
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set core_chains {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}}
set management_chains {{scan_in[20] scan_out[20]}}
set scan_max_length 2000
set scan_strip_width 10.0
set scan_buffer BUFx2_ASAP7_75t_R
set synchronizer_first_stages {*stage1*}
# the reset synchronizers' first two stages clear asynchronously, and no scan flop can
set unscanned_flops {*.u_sync.sync_stage*}

# placement
set place_density 0.55
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
