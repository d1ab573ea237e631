source [file join [file dirname [file dirname [file normalize [info script]]]] lib setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# the lane's routed wires, for flat timing of the top with the lane's netlist
set_thread_count $threads
read_technology $cell_vts {fakeram_256x64 fakeram7_128x64}
read_db $::env(LANE_DB)
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $::env(RESULTS_DIR) lpm_lane.spef]
