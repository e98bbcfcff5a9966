# Utilization, SLVT share and routing layers of a final layout

set misses {}
set lines {}
proc report {text} { lappend ::lines $text; puts $text }
proc miss {text} { lappend ::misses $text; report "MISS $text" }
proc note {text} { report "     $text" }

# Fill and decap are the kit's spacer cells, taps its well taps
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} { return fill }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { return tap }
    return logic
}

proc input {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "$name names no readable file" }
    return $::env($name)
}

# A percentage from the environment, or empty where it is not given
proc percentage {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return "" }
    if {![string is double -strict $::env($name)]} { error "$name is not a number: $::env($name)" }
    return $::env($name)
}

proc check_all {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set target [percentage LAYOUT_UTILIZATION]
    set limit [percentage LAYOUT_UTILIZATION_LIMIT]
    if {$target eq "" && $limit eq ""} { error "neither LAYOUT_UTILIZATION nor LAYOUT_UTILIZATION_LIMIT is given" }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
        read_lef $platform/lef/$name.lef
    }
    read_def [input LAYOUT_DEF]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    note "layout [file normalize $::env(LAYOUT_DEF)]"

    # Utilization: cells, taps and macros over the core
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    if {$core_area <= 0} { error "the layout has no core rows" }
    set area [dict create logic 0.0 tap 0.0 macro 0.0 fill 0.0]
    set count [dict create logic 0 tap 0 macro 0 fill 0]
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
        dict incr count $kind
        if {$kind eq "logic" && [string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
    set utilization [expr {100.0 * $used / $core_area}]
    note [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
    note [format "cells %.1f um2 (%d), taps %.1f um2 (%d), macros %.1f um2 (%d); fill and decap %.1f um2 (%d) not counted" \
              [dict get $area logic] [dict get $count logic] [dict get $area tap] [dict get $count tap] \
              [dict get $area macro] [dict get $count macro] [dict get $area fill] [dict get $count fill]]
    if {$target ne ""} {
        note [format "utilization %.2f%%, target %s%% within 0.5 points" $utilization $target]
        if {abs($utilization - $target) > 0.5} {
            miss [format "utilization %.2f%%, not within 0.5 points of %s%%" $utilization $target]
        }
    }
    if {$limit ne ""} {
        note [format "utilization %.2f%%, at most %s%%" $utilization $limit]
        if {$utilization > $limit} { miss [format "utilization %.2f%%, above the limit of %s%%" $utilization $limit] }
    }

    # SLVT share of the cells that carry logic (ties included; fill, decap, taps and macros left out)
    set logic [dict get $count logic]
    if {$logic == 0} { error "the layout has no logic cells" }
    set share [expr {100.0 * $slvt / $logic}]
    note [format "SLVT %d of %d logic cells, %.2f%%, at most 35%%" $slvt $logic $share]
    if {$share > 35.0} { miss [format "SLVT on %.2f%% of the logic cells, more than 35%%" $share] }

    check_wires $block
    check_ports $block
}

# Wires and vias of every net that is not a supply. Below M2 a net may only reach down to a pin: a via
# or patch on M1 must lie inside a cell that the net connects to, and no segment may run on M1.
proc check_wires {block} {
    set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set wires {}
    set vias {}
    set access 0
    set off_pin 0
    set m1_segments 0
    set special 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set cells [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                    dict incr wires [$layer getName]
                } else {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getBottomLayer]
                    dict incr vias "[$layer getName]-[[$via getTopLayer] getName]"
                }
                incr special
                if {[$layer getRoutingLevel] < 2} { miss "net $name has a special wire on [$layer getName]" }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set last {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $path_codes} {
                set last {}
                continue
            }
            if {$opcode in $point_codes} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [$decoder getLayer]
                if {[llength $last] && $point ne $last} {
                    dict incr wires [$layer getName]
                    if {[$layer getRoutingLevel] < 2} {
                        incr m1_segments
                        if {$m1_segments <= 10} { miss "net $name runs on [$layer getName] from ($last) to ($point)" }
                    }
                }
                set last $point
                continue
            }
            if {$opcode == $odb::dbWireDecoder_RECT} {
                set bottom [$decoder getLayer]
                dict incr wires [$bottom getName]
            } elseif {$opcode in $via_codes} {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [$via getBottomLayer]
                dict incr vias "[$bottom getName]-[[$via getTopLayer] getName]"
            } else {
                continue
            }
            if {[$bottom getRoutingLevel] >= 2} continue
            if {![llength $last]} {
                miss "net $name has a shape on [$bottom getName] before its first point"
                continue
            }
            lassign $last x y
            set inside 0
            foreach box $cells {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1; break }
            }
            if {$inside} {
                incr access
            } else {
                incr off_pin
                if {$off_pin <= 10} { miss "net $name reaches [$bottom getName] at ($x $y), outside every cell on the net" }
            }
        }
    }
    if {$m1_segments > 10} { miss "[expr {$m1_segments - 10}] more segments on M1" }
    if {$off_pin > 10} { miss "[expr {$off_pin - 10}] more places on M1 outside the cells of their nets" }
    note "signal and clock wires by layer: [counts $wires]"
    note "signal and clock vias by layer pair: [counts $vias]"
    note "M1: $access pin accesses inside their cells, $off_pin outside, $m1_segments segments; $special special shapes on signal nets"
    if {![dict size $wires] && ![dict size $vias]} { miss "no net of the layout is routed" }
}

proc counts {tally} {
    if {![dict size $tally]} { return none }
    join [lmap key [lsort -dictionary [dict keys $tally]] { string cat $key " " [dict get $tally $key] }] {, }
}

# Every signal port on M4, M5 or M6
proc check_ports {block} {
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} { miss "port [$bterm getName] has no pin"; continue }
        incr count
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M4 M5 M6}} { miss "port [$bterm getName] has a pin on $layer, not M4, M5 or M6" }
            }
        }
    }
    note "$count signal ports"
    if {!$count} { miss "the layout has no signal ports" }
}

if {[catch check_all message]} { miss "the check could not run: $message" }
report "check_layout: [llength $misses] misses"
if {[info exists ::env(LAYOUT_REPORT)]} {
    file mkdir [file dirname $::env(LAYOUT_REPORT)]
    set file [open $::env(LAYOUT_REPORT) w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {[llength $misses] ? 1 : 0}]
