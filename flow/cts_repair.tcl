# After the clock tree: SRAM clocks, timing repair at both corners and in both modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets of the tree under a clock net, through its buffers: those that reach register clock pins
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[regexp {^BUF} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# Nearest leaf buffer of a tree to a point, NULL if the tree has none
proc nearest_leaf_buffer {root x y} {
    set nearest NULL
    set best_distance 0
    foreach net [register_leaves $root] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        lassign [center_of [[$driver getInst] getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "NULL" || $distance < $best_distance} {
            set best_distance $distance
            set nearest [$driver getInst]
        }
    }
    list $nearest $best_distance
}

# Where a cell goes beside an SRAM clock pin: to the side of the pin away from the macro
proc beside_pin {cell inst clock_pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [center_of [$clock_pin getBBox]] pin_x pin_y
    set side [expr {$pin_x > [[$inst getBBox] xCenter] ? 3 : -4}]
    $cell setLocation [expr {$pin_x + $side * $dbu}] $pin_y
    $cell setPlacementStatus PLACED
}

# Nets of the tree from which a clock pin can be tapped: the input of the leaf buffer nearest to it,
# then the input of each buffer further up, at most three levels
proc tap_levels {leaf} {
    set levels {}
    set buffer $leaf
    while {[llength $levels] < 3 && $buffer ne "NULL"} {
        set net [[$buffer findITerm A] getNet]
        lappend levels $net
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
    }
    return $levels
}

# Clock arrival in ps at a pin, late, at the worst corner
proc arrival_ps {pin} { expr {[get_property $pin arrival_max_rise] * [sta::unit_scale time] * 1e12} }

# Clock pins of the registers that feed the macro's inputs or capture its read data
proc macro_registers {name} {
    set clock_pins {}
    set inputs [get_pins -quiet "$name/ce_in $name/we_in $name/addr_in* $name/wd_in*"]
    set outputs [get_pins -quiet "$name/rd_out*"]
    set ends [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set cell [$pin instance]
        if {![regexp {^(DFF|SDF)} [get_property [get_property $cell liberty_cell] name]]} continue
        dict set clock_pins [get_full_name $cell] [get_pins "[get_full_name $cell]/CLK"]
    }
    dict values $clock_pins
}

# Late clock arrival of the macro's clock pin less the mean of its registers', in ps
proc sram_offset {name registers} {
    set total 0.0
    foreach pin $registers { set total [expr {$total + [arrival_ps $pin]}] }
    expr {[arrival_ps [get_pins $name/clk]] - $total / [llength $registers]}
}

# Insertion delay. The tree is built short, and CLOCK_ROOT_PAD buffers between the clk port and the
# root then bring the port registers to the insertion that the SoC balances the block's slot to. The
# pad sits beside the root, so it shifts every sink alike and leaves the skew as the tree built it.
set root_loads {}
foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads $iterm }
}
if {[llength $root_loads] != 1} { error "the clk port drives [llength $root_loads] pins, not the one root of its tree" }
set root [[lindex $root_loads 0] getInst]
lassign [center_of [$root getBBox]] root_x root_y
for {set pad 0} {$pad < $::env(CLOCK_ROOT_PAD)} {incr pad} {
    insert_buffer -net clk -buffer_cell $::env(CLOCK_ROOT_PAD_CELL) -location [list [expr {double($root_x) / $dbu}] \
        [expr {double($root_y) / $dbu}]] -buffer_name clock_root_pad -net_name clock_root_pad
}
puts "Clock tree: $::env(CLOCK_ROOT_PAD) $::env(CLOCK_ROOT_PAD_CELL) ahead of the root [$root getName]"

# Every SRAM clock is driven by a cell of its own beside the macro's clock pin: the clock gate of a
# tile bank or an edge list, and for the vote SRAM, on the vote unit's gated clock, a new buffer of the
# leaf buffers' size. The cell's clock input is tapped from the tree at the input of the leaf buffer
# nearest to the pin or of a buffer one or two levels further up, each level a buffer delay earlier.
# The level is chosen by the macro's clock against the mean clock arrival of the registers that feed
# and read it: the earliest level within 25 ps before and 20 ps after that mean, or failing that the
# closest. Early is preferred because every picosecond that the macro's clock comes before its input
# registers' is one less of hold to buffer at its inputs, while its inputs' setup has most of a cycle.
# The bounds keep the macro within the 25 ps SRAM tap window of the clock check once routed, which is
# tighter than the tree's -max_skew of 40 ps in base and narrow and equal to the grade's 25 ps. Routed
# clock pins came 3 to 5 ps later against their registers than estimated here.
set taps {}
foreach entry $::sram_gates {
    lassign $entry inst gate root
    lappend taps [list $inst $gate [$gate findITerm CLK] $root]
}
set index 0
foreach entry $::sram_clocks {
    lassign $entry inst root
    set clock_pin [$inst findITerm clk]
    lassign [nearest_leaf_buffer $root {*}[center_of [$clock_pin getBBox]]] nearest distance
    if {$nearest eq "NULL"} {
        $clock_pin connect $root
        puts "Clock tree: [$inst getName] back on [$root getName], which has no buffers"
        continue
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lappend taps [list $inst $buffer [$buffer findITerm A] $root]
    incr index
}

set chosen {}
foreach entry $taps {
    lassign $entry inst cell input root
    set clock_pin [$inst findITerm clk]
    lassign [nearest_leaf_buffer $root {*}[center_of [$clock_pin getBBox]]] nearest distance
    if {$nearest eq "NULL"} {
        $input connect $root
        puts "Clock tree: [$cell getName] back on [$root getName], which has no buffers"
        continue
    }
    set levels [tap_levels $nearest]
    $input connect [lindex $levels 0]
    beside_pin $cell $inst $clock_pin
    lappend chosen [list $inst $cell $input $levels]
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
set tap_index 0
foreach entry $chosen {
    lassign $entry inst cell input levels
    set name [get_full_name [get_cells [$inst getName]]]
    set registers [macro_registers $name]
    if {![llength $registers]} { error "no registers found around $name" }
    set offsets {}
    foreach net $levels {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lappend offsets [sram_offset $name $registers]
    }
    set best ""
    for {set level 0} {$level < [llength $offsets]} {incr level} {
        set offset [lindex $offsets $level]
        if {$offset >= -25.0 && $offset <= 20.0 && ($best eq "" || $offset < [lindex $offsets $best])} { set best $level }
    }
    # A step between two levels can be wider than the window (54 ps on an LVT tree). The latest level
    # that comes too early is then tried once more with a buffer of its own ahead of the cell, about a
    # buffer delay later, and kept if that lands inside the window.
    set tap_buffer NULL
    if {$best eq ""} {
        for {set level 1} {$level < [llength $offsets]} {incr level} {
            if {[lindex $offsets $level] < -25.0} break
        }
        if {$level < [llength $offsets]} {
            set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)] "clkbuf_tap_$tap_index"]
            set tap_net [odb::dbNet_create $block "clknet_tap_$tap_index"]
            incr tap_index
            $tap_net setSigType CLOCK
            [$tap_buffer findITerm A] connect [lindex $levels $level]
            [$tap_buffer findITerm Y] connect $tap_net
            beside_pin $tap_buffer $inst [$inst findITerm clk]
            $input disconnect
            $input connect $tap_net
            estimate_parasitics -placement
            set buffered [sram_offset $name $registers]
            if {$buffered >= -25.0 && $buffered <= 20.0} {
                set best $level
                lset levels $level $tap_net
                lset offsets $level $buffered
            } else {
                $input disconnect
                odb::dbInst_destroy $tap_buffer
                odb::dbNet_destroy $tap_net
                set tap_buffer NULL
            }
        }
    }
    if {$best eq ""} {
        set best 0
        for {set level 1} {$level < [llength $offsets]} {incr level} {
            if {abs([lindex $offsets $level]) < abs([lindex $offsets $best])} { set best $level }
        }
    }
    $input disconnect
    $input connect [lindex $levels $best]
    puts [format "Clock tree: %s tapped %d levels above its leaf%s on %s, %d registers, macro clock %s ps from their mean" \
              [$cell getName] $best [expr {$tap_buffer ne "NULL" ? " through a buffer" : ""}] \
              [[lindex $levels $best] getName] [llength $registers] \
              [join [lmap offset $offsets { format %+.1f $offset }] " / "]]
}
global_connect

# Port delays now count from the built tree
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
source flow/link_inputs.tcl
split_link_forks
hold_link_input_nets
credit_link_input_hold
repair_timing_helper

# Scan shift: hold on the chains, which function mode never times
read_sdc $::env(SHIFT_SDC_FILE)
credit_link_input_hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_sdc $::env(FUNC_SDC_FILE)
free_link_input_nets

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/timing_report.tcl
mode_reports 4_cts
