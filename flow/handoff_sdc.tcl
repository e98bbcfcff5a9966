# Constraints of one mode, written out with the port budgets set against the routed clock tree

# Both corners, as in the flow, since each budget refers to the register nearest the mean arrival
# at every corner loaded
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(HANDOFF_LIBERTY_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
if {[llength [all_clocks]] == 0} {
    error "the constraints define no clock"
}

write_sdc $::env(HANDOFF_SDC)
