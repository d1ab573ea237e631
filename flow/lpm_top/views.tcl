source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# one corner a session, so that each view takes its own corner's delays
set corner $::env(CORNER)
foreach file [corner_library_files $corner $cell_vts] {
  read_liberty $file
}
read_liberty [lane_view $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC) 0
set_wire_values
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set results $::env(RESULTS_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $results ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
  write_spef [file join $results $design.spef]
}
