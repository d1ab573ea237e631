set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir lib setup.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib top_floorplan.tcl]
source [file join $flow_dir lib top_scan.tcl]
source [file join $flow_dir lpm_top settings.tcl]

set_thread_count $threads
read_technology $cell_vts $srams
read_lef $::env(LANE_LEF)
