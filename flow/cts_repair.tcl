# After the clock tree: SRAM clocks, timing repair at both corners and in both modes

set block [ord::get_db_block]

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

# Each SRAM clock pin gets a buffer of its own beside it, a sibling of the nearest leaf buffer, so
# it is clocked with the registers. The pin's 25 fF on a leaf net would delay it and that leaf.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::sram_clocks {
    lassign $entry inst root
    set clock_pin [$inst findITerm clk]
    lassign [center_of [$clock_pin getBBox]] pin_x pin_y
    set nearest NULL
    set best_distance 0
    foreach net [register_leaves $root] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        lassign [center_of [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "NULL" || $distance < $best_distance} {
            set best_distance $distance
            set nearest [$driver getInst]
        }
    }
    if {$nearest eq "NULL"} {
        $clock_pin connect $root
        puts "Clock tree: [$inst getName] back on [$root getName], which has no buffers"
        continue
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set side [expr {$pin_x > [[$inst getBBox] xCenter] ? 3 : -4}]
    $buffer setLocation [expr {$pin_x + $side * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s beside %s, %.1f um away" [$inst getName] [$nearest getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
global_connect

# Port delays now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

# Scan shift: hold on the chains, which function mode never times
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_sdc $::env(FUNC_SDC_FILE)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/timing_report.tcl
mode_reports 4_cts
