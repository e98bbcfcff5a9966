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

# Two tile link inputs fork near the port: tile_first behind its input buffer and tile_valid behind
# the gate that takes the core reset. One branch goes to the port register that takes the value as it
# is (a short path, which needs hold delay at the fast corner), the other to the tile link's control
# logic (a long path, which has no setup to spare at SS). Hold repair buffers the fork, so the short
# path's delay lands on the control paths as well. Each port register on such a fork therefore gets a
# buffer of its own (link_short_N), and the forks are held with the input nets, so that hold delay
# goes behind that buffer only.
proc split_link_forks {} {
    set block [ord::get_db_block]
    set forks {}
    foreach inst [$block getInsts] {
        if {![string match {u_tile_rx.input_*} [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set data [$inst findITerm D]
        set net [$data getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads > 1} { dict lappend forks [$net getName] [get_pins "[get_full_name [get_cells [$inst getName]]]/D"] }
    }
    set index 0
    dict for {net_name pins} $forks {
        insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name link_short_$index -net_name link_short_$index
        puts "Link inputs: [llength $pins] port registers on $net_name behind a buffer of their own"
        incr index
    }
    if {!$index} { puts "Link inputs: no port register shares its data net, nothing split" }
}

# The forks, found again in each stage by the buffers that split them
proc link_fork_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {link_short_*} [$inst getName]]} { lappend nets [[[$inst findITerm A] getNet] getName] }
    }
    return $nets
}

# Behind the input buffers of tile_first and tile_valid, up to the forks
proc link_control_nets {} {
    set nets {}
    foreach port {tile_first tile_valid} {
        foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [[$output getNet] getName] }
        }
    }
    return $nets
}

proc held_link_nets {} {
    get_nets [lsort -unique [concat [link_input_nets] [link_control_nets] [link_fork_nets]]]
}

proc hold_link_input_nets {} {
    set_dont_touch [held_link_nets]
}

proc free_link_input_nets {} {
    unset_dont_touch [held_link_nets]
}

# The placement and global-route estimates read the hold of these inputs' paths at the fast corner
# 9 to 12 ps worse than the routed extraction does (a clock arrival at the port registers that comes
# out 5 ps earlier against the reference register once routed, and hold buffers that repair_design
# later sizes up), so a repair to the full margin leaves them 25 to 40 ps of hold slack once routed,
# at the cost of the same delay in setup at the slow corner. Hold repair therefore counts the
# inputs' data as arriving LINK_INPUT_HOLD_CREDIT ps later than the constraints' minimum input delay
# of 0 (flow/config.mk gives the figure and its reason). The constraints are read again after each
# repair, and sign-off times them as written.
set ::link_input_hold_credit $::env(LINK_INPUT_HOLD_CREDIT)

proc credit_link_input_hold {} {
    set ports [get_ports {tile_valid tile_first tile_data[*] tile_angle[*] tile_pitch[*] res_ready}]
    set_input_delay {*}[at_mean_arrival clk] -min $::link_input_hold_credit $ports
}
