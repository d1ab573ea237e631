source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
read_corner_libraries $corner $cell_vts $srams
read_db $::env(PLACE_DB)
read_checked_sdc $::env(SDC) 0
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $::env(RESULTS_DIR) ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) $design.lef]
}
