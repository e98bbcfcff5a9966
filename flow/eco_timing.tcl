# Worst setup and hold slack through each ECO point, and through each wired spare gate, at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner [lmap scene [sta::corners] { $scene name }] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(ECO_POINTS)

proc worst_slack {through delay corner} {
    set path [lindex [find_timing_paths -through $through -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$path eq ""} { return "-" }
    format %.1f [expr {[$path slack] * 1e12}]
}

set corners [lmap scene [sta::corners] { $scene name }]
set report [open $::env(ECO_TIMING_REPORT) w]
set header "point"
foreach corner $corners { append header "  setup_$corner  hold_$corner" }
puts $report $header
foreach decoder {0 1} {
    foreach key {raw_added0 commit char_first0 char_first1 char_first2 char_first3 char_first4 char_first6} {
        set net [get_nets $::eco_point($decoder,$key)]
        set line "decoder$decoder.$key"
        foreach corner $corners {
            append line "  [worst_slack $net max $corner]  [worst_slack $net min $corner]"
        }
        puts $report $line
    }
}

# Spare gates that the ECO wired, by their outputs
set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
    set output [[$block findInst $inst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set line "$inst"
    foreach corner $corners {
        set pin [get_pins $inst/Y]
        append line "  [worst_slack $pin max $corner]  [worst_slack $pin min $corner]"
    }
    puts $report $line
}
close $report

foreach corner $corners {
    report_checks -through [get_nets $::eco_point(0,raw_added0)] -path_delay max -corner $corner -digits 1 \
        -fields {slew cap fanout} >> $::env(ECO_TIMING_REPORT).paths
    report_checks -through [get_nets $::eco_point(1,raw_added0)] -path_delay max -corner $corner -digits 1 \
        -fields {slew cap fanout} >> $::env(ECO_TIMING_REPORT).paths
}
