set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir lib setup.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lpm_lane settings.tcl]

set_thread_count $threads
read_technology $cell_vts $srams
