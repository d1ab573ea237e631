source [file join [file dirname [file dirname [file normalize [info script]]]] lib kit_eco.tcl]

# the top's views, with wires extracted by the update's rules
use_kit_extraction_rules $::env(KIT_RULES)
source [file join [file dirname [info script]] views.tcl]
