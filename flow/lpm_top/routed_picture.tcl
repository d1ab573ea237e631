source [file join [file dirname [info script]] setup.tcl]

read_def $::env(DEF)

# the fill hides the cells, and the supply straps hide the signal wires
save_image -resolution $::env(RESOLUTION) -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
