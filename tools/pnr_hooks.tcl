# skew and slew aims of the clock tree builder, which are options of this router alone
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}
