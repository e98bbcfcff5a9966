# ECO edits on the release 1.1 database, written before any routing for the equivalence proof
read_db $::env(ECO_START)
source flow/eco_edits.tcl

# Fill, decap and tap cells have no function and no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
write_db $::env(ECO_EDITED)

set touched [open $::env(ECO_TOUCHED) w]
puts $touched [join [lsort $::eco_touched] \n]
close $touched
