# Timing on the extracted wires, one annotation a corner, in both modes

foreach corner [lmap scene [sta::corners] { $scene name }] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source flow/timing_report.tcl
mode_reports 6_final
