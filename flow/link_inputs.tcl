# Hold repair at the tile link and result stream inputs
#
# Each such input enters through its input buffer, which fans out to the short paths into the port
# registers and, for tile_first and tile_valid, also to the long paths that decide setup at the slow
# corner. Left alone, hold repair buffers the net between the port and its input buffer, so that the
# delay that the short paths need at the fast corner lands on the long ones too. With that net held,
# it buffers only the loads behind the input buffer whose hold needs it.

proc link_input_nets {} {
    set nets {}
    foreach port [get_ports {tile_valid tile_first tile_data[*] tile_angle[*] tile_pitch[*] res_ready}] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    if {![llength $nets]} { error "no tile link or result stream input found" }
    return $nets
}

proc hold_link_input_nets {} {
    set_dont_touch [get_nets [link_input_nets]]
}

proc free_link_input_nets {} {
    unset_dont_touch [get_nets [link_input_nets]]
}

# The placement and global-route estimates read the hold of these inputs' paths at the fast corner
# 9 to 12 ps worse than the routed extraction does (a clock arrival at the port registers that comes
# out 5 ps earlier against the reference register once routed, and hold buffers that repair_design
# later sizes up), so a repair to the full margin leaves them 25 to 40 ps of hold slack once routed,
# at the cost of the same delay in setup at the slow corner. Hold repair therefore counts the
# inputs' data as arriving 8 ps later than the constraints' minimum input delay of 0. The constraints
# are read again after each repair, and sign-off times them as written.
set ::link_input_hold_credit [expr {[info exists ::env(LINK_INPUT_HOLD_CREDIT)] ? $::env(LINK_INPUT_HOLD_CREDIT) : 8}]

proc credit_link_input_hold {} {
    set ports [get_ports {tile_valid tile_first tile_data[*] tile_angle[*] tile_pitch[*] res_ready}]
    set_input_delay {*}[at_mean_arrival clk] -min $::link_input_hold_credit $ports
}
