source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_db $::env(ROUTE_DB)

# every site of every row holds a cell
# rows stop at the lanes and the keep-out, so a height can hold several of them
set block [ord::get_db_block]
set row_width {}
set covered {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box yMin]]
  dict set row_width $key [expr {[$box xMax] - [$box xMin]}]
  dict set covered $key 0
  dict lappend rows_at [$box yMin] $key
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set found ""
  if {[dict exists $rows_at [$box yMin]]} {
    foreach key [dict get $rows_at [$box yMin]] {
      set x [lindex $key 0]
      if {$x <= [$box xMin] && [$box xMax] <= $x + [dict get $row_width $key]} {
        set found $key
        break
      }
    }
  }
  if {$found eq ""} {
    error "[$inst getName] stands on no row"
  }
  dict incr covered $found [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {key width} $row_width {
  if {[dict get $covered $key] != $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps of [dict size $row_width] rows are not filled"
}
puts "rows filled: [dict size $row_width]"

write_stage $::env(RESULTS_DIR) $design
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $::env(RESULTS_DIR) $design.v]
