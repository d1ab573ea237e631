lassign $supply_nets power ground
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# rails and straps
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid lane -layer M6 {*}[dict_options $m6_strap]
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supplies, joined where the M5 straps cross their M4 stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
