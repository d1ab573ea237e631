# skew and slew aims of the clock tree builder, which are options of this router alone
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# hold repair that pads only the endpoints under its margin, an option of this router alone
proc hold_repair_options {} {
  return {-hold_missed_only}
}
