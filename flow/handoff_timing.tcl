# Timing model of the final layout at one corner

# Only this corner's Liberty is loaded, because with both corners in one session parts of the fast
# model come from the slow one
read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}

# The constraints set the clocks propagated once the tree is built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {[llength [all_clocks]] == 0} {
    error "the constraints define no clock"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

read_spef $::env(HANDOFF_SPEF)

# Latency and slack of the corner, for the log
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

write_timing_model -library_name $::env(HANDOFF_LIBRARY_NAME) $::env(HANDOFF_MODEL)
