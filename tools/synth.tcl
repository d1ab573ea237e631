# settings from the command line
foreach word $argv {
    set split [string first = $word]
    dict set setting [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}

proc read_list {path} {
    set handle [open $path]
    set entries {}
    foreach line [split [read $handle] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} { lappend entries [lindex $line 0] }
    }
    close $handle
    return $entries
}

# libraries, the first giving the units and the macros last
read_liberty {*}[dict get $setting liberty]
set_dont_use [read_list [dict get $setting dont_use]]
set_thread_count [dict get $setting threads]

# registers keep their names and polarity for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the lane's rst_sync_n is a synchronous input, registered inside the lane, so box pins are not taken for resets by their names
set_design_rules -plain_box_pins

set top [dict get $setting top]
set sources [list -top $top]
foreach folder [read_list [dict get $setting include]] { lappend sources -include $folder }
foreach module [dict get $setting blackbox] { lappend sources -blackbox $module }
read_rtl {*}$sources {*}[read_list [dict get $setting files]]

read_sdc -read_dir /opt/signoff [dict get $setting sdc]

# an always-open clock gate would otherwise be swept
set gates [get_cells -quiet -of_objects [get_pins -hierarchical -quiet */GCLK]]
if {[llength $gates]} { set_dont_touch $gates }

set out [dict get $setting out]
synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max -digits 1 > $out/slack.txt
report_tns -max -digits 1 >> $out/slack.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt

write_netlist $out/$top.v
