source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTE_DB)

# every site of every row holds a cell
set block [ord::get_db_block]
set row_width {}
set covered {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  dict set covered [$box yMin] 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $covered [$box yMin]]} {
    error "[$inst getName] stands on no row"
  }
  dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y width} $row_width {
  if {[dict get $covered $y] != $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps of [dict size $row_width] rows are not filled"
}
puts "rows filled: [dict size $row_width]"

write_stage $::env(RESULTS_DIR) $design
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $::env(RESULTS_DIR) $design.v]
