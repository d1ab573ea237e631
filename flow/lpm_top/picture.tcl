source [file join [file dirname [info script]] setup.tcl]

read_def $::env(DEF)

# the picture session shows display settings only in a window, so the supply wiring is dropped here to let the cells show
if {!$::env(SUPPLIES)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
      }
    }
  }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
