source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# the final layout at every corner, with the wires that the hand-off carries
read_scene_libraries {SS SS TT TT FF FF} $cell_vts
read_def $::env(DEF)
read_spef $::env(SPEF)

# the port budgets find their reference pin on the built tree at all three corners at once, so one file
# serves every corner
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
write_sdc -no_timestamp -digits 6 $::env(OUT)
