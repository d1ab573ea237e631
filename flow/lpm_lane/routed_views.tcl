source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set corner $::env(CORNER)
foreach file [corner_library_files $corner $cell_vts $srams] {
  read_liberty $file
}
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC) 0
set_wire_values
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $::env(RESULTS_DIR) ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) $design.lef]
}
