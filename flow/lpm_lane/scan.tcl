set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
set flops [scan_flops]
set longest [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
if {$longest > $scan_max_length} {
  error "[llength $flops] flops need chains of $longest, over $scan_max_length"
}
set orders [stitch_scan_chains $flops $chain_ports $scan_strip_width $scan_buffer]
write_chains [file join $::env(RESULTS_DIR) chains.txt] $orders
puts "scan stitch: [llength $flops] flops in $scan_chains chains of at most $longest"
