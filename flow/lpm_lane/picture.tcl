source [file join [file dirname [info script]] setup.tcl]

read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) -display_option {Layers/* false} $::env(IMAGE)
