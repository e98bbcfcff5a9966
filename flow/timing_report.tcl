# Timing of a stage at each corner, into REPORTS_DIR/STAGE_MODE_corners.rpt and the log

proc corner_slack {corner delay} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq ""} { set worst $slack }
        set total [expr {$total + $slack}]
        incr failing
    }
    if {$worst eq ""} {
        set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
        set worst [expr {$path_end eq "" ? 0.0 : [$path_end slack] * 1e12}]
    }
    list $worst $total $failing
}

proc stage_report {stage mode} {
    set file $::env(REPORTS_DIR)/${stage}_${mode}_corners.rpt
    set report [open $file w]
    set corners [lmap scene [sta::corners] { $scene name }]
    foreach corner $corners {
        foreach {delay kind} {max setup min hold} {
            lassign [corner_slack $corner $delay] worst total failing
            set line [format "%s %-5s %-5s %-5s worst %7.1f ps  total %9.1f ps  failing %d" \
                          $stage $mode $corner $kind $worst $total $failing]
            puts $line
            puts $report $line
        }
    }
    close $report

    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 5 -sort_by_slack \
            -fields {slew cap input_pins fanout} -digits 1 >> $file
        report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
    report_clock_skew -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_design_area >> $file
}

# Both modes; the function mode's constraints stay loaded
proc mode_reports {stage} {
    stage_report $stage func
    read_sdc $::env(SHIFT_SDC_FILE)
    stage_report $stage shift
    read_sdc $::env(FUNC_SDC_FILE)
}
