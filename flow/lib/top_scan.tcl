# the shared swap stops on any flop without a scan twin, while the top's reset synchronizers hold
# asynchronously cleared flops that have none; this swap leaves those named in exempt off the chains
proc swap_scan_flops_except {scan_enable exempt} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[is_flop $master] && ![regexp {^SDF(H|L)} [$master getName]] && ![matches_any [$inst getName] $exempt]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
      }
      continue
    }
    set scan_master [[ord::get_db] findMaster $twin]
    if {$scan_master eq "NULL"} {
      error "no LEF for $twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}
