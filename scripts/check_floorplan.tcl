# Floorplan and scan targets of the placed design

set misses {}
proc miss {text} { lappend ::misses $text; puts "MISS $text" }
proc note {text} { puts "     $text" }

proc check_all {} {
    set platform $::env(FLOW_HOME)/platforms/asap7

    # Flow settings, from the file that FLOORPLAN_CONFIG names; the design from FLOORPLAN_DEF.
    # References such as $(CORE_AREA_$(REVISION)) are expanded, with the revision from FLOORPLAN_REVISION.
    set settings {}
    set config [open $::env(FLOORPLAN_CONFIG)]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
    }
    close $config
    if {[info exists ::env(FLOORPLAN_REVISION)]} { dict set settings REVISION $::env(FLOORPLAN_REVISION) }
    if {![dict exists $settings REVISION]} { dict set settings REVISION base }
    foreach name {CORE_AREA DIE_AREA CORE_AREA_base DIE_AREA_base NARROW_SHARE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {![dict exists $settings $name]} continue
        set value [dict get $settings $name]
        while {[regexp -indices {\$\((\w+)\)} $value whole inner]} {
            set reference [string range $value {*}$inner]
            if {![dict exists $settings $reference]} { error "the flow settings lack $reference, named in $name" }
            set value [string replace $value {*}$whole [dict get $settings $reference]]
        }
        dict set settings $name $value
    }
    foreach name {CORE_AREA NARROW_SHARE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {![dict exists $settings $name]} { error "the flow settings lack $name" }
    }
    set revision [dict get $settings REVISION]
    if {$revision ni {base narrow}} { error "unknown revision $revision" }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] \
                     [lmap ram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} { string cat $platform/lef/$ram.lef }]] {
        read_lef $lef
    }
    read_def $::env(FLOORPLAN_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]

    # Outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set core_width [expr {[$core dx] / double($dbu)}]
    set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    set ratio [expr {$die_width / $die_height}]
    note [format "%s revision: die %.3f x %.3f um, ratio %.3f; core %.3f x %.3f um" $revision $die_width $die_height $ratio $core_width [expr {[$core dy] / double($dbu)}]]
    set expected_core [lmap value [dict get $settings CORE_AREA] { expr {round($value * $dbu)} }]
    if {$expected_core ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
        miss "core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] differs from CORE_AREA"
    }
    if {[dict exists $settings DIE_AREA]} {
        set expected_die [lmap value [dict get $settings DIE_AREA] { expr {round($value * $dbu)} }]
        if {$expected_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
            miss "die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] differs from DIE_AREA"
        }
    }

    # The narrow core keeps the base core's rows and 50/56 of its sites, rounded down
    if {abs([dict get $settings NARROW_SHARE] - 50.0 / 56) > 1e-5} { miss "NARROW_SHARE is not 50/56" }
    set base_core [dict get $settings CORE_AREA]
    if {[dict exists $settings CORE_AREA_base]} { set base_core [dict get $settings CORE_AREA_base] }
    lassign [lmap value $base_core { expr {round($value * $dbu)} }] base_x0 base_y0 base_x1 base_y1
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set base_sites [expr {($base_x1 - $base_x0) / $site}]
    set narrow_sites [expr {int(floor($base_sites * [dict get $settings NARROW_SHARE] + 1e-6))}]
    set narrow_x [expr {($base_x0 + $narrow_sites * $site) / double($dbu)}]
    note [format "narrow core edge at x %.3f um: %d of %d sites" $narrow_x $narrow_sites $base_sites]
    if {$revision eq "base"} {
        if {abs($ratio - 1.6) > 0.016} { miss "die ratio [format %.3f $ratio], not 1.6:1 long east-west" }
    } else {
        if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne [list $base_x0 $base_y0 [expr {round($narrow_x * $dbu)}] $base_y1]} {
            miss "narrow core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] is not the base core cut at the narrow edge"
        }
        if {![dict exists $settings DIE_AREA_base]} {
            miss "the flow settings give no base outline to compare the narrow die with"
        } else {
            lassign [dict get $settings DIE_AREA_base] - base_die_y0 - base_die_y1
            if {[$die dy] != round(($base_die_y1 - $base_die_y0) * $dbu)} {
                miss "narrow die height [format %.3f $die_height] um differs from the base die"
            }
        }
    }

    # Utilization
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
    # Half the base core once routed, so 56% of the narrow one; placement leaves up to a fifth for growth
    set routed_target 50.0
    if {$revision eq "narrow"} {
        set routed_target [expr {50.0 * ($base_x1 - $base_x0) / double($narrow_sites * $site)}]
    }
    if {$utilization > $routed_target || $utilization < 0.8 * $routed_target} {
        miss [format "utilization %.1f%% at placement, outside %.1f to %.1f%% (%.1f%% once routed)" \
                  $utilization [expr {0.8 * $routed_target}] $routed_target $routed_target]
    }

    # Macros: count, orientation, pins facing their channels, narrow outline, keep-outs
    set by_master {}
    foreach inst $macros { dict lappend by_master [[$inst getMaster] getName] $inst }
    foreach {master count} {fakeram_256x64 8 fakeram7_256x32 2 fakeram7_64x256 1} {
        set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
        if {$found != $count} { miss "$found macros $master, not $count" }
    }
    foreach master {fakeram_256x64 fakeram7_256x32} {
        if {![dict exists $by_master $master]} continue
        set row [lsort -integer -index 0 [lmap inst [dict get $by_master $master] { list [[$inst getBBox] xMin] $inst }]]
        foreach {west east} [lmap entry $row { lindex $entry 1 }] {
            if {$east eq ""} { miss "[$west getName] has no partner"; continue }
            if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
                miss "pair [$west getName] [$east getName] is [$west getOrient] [$east getOrient], not MY R0"
            }
            set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
            if {$channel < 8.0 || $channel > 12.0} { miss "channel of [format %.2f $channel] um at [$west getName]" }
            if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} { miss "pair at [$west getName] is not in one row" }
        }
    }
    if {[dict exists $by_master fakeram7_64x256]} {
        set vote [lindex [dict get $by_master fakeram7_64x256] 0]
        if {[$vote getOrient] ne "R0"} { miss "vote table is [$vote getOrient], pins not facing west" }
        if {[[$vote getBBox] yMin] - [$core yMin] >= round(2.16 * $dbu) || [[$vote getBBox] xMax] < ($narrow_x - 2.0) * $dbu} {
            miss "vote table is not in the south-east corner of the narrow outline"
        }
    }
    set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
    if {$halo_x <= 0 || $halo_y <= 0} { miss "no macro keep-out in the flow settings" }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMax] > round($narrow_x * $dbu)} { miss "[$inst getName] reaches into the east strip" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            miss "[$inst getName] lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "[$inst getName] is not fixed" }
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$r xMax] &&
                [$r yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$r yMax]} {
                miss "row [$row getName] lies inside the keep-out of [$inst getName]"
                break
            }
        }
    }

    # Pins: sides, layers, clearance from the strip, east order
    set strip_clear [expr {round(($narrow_x - 10.0) * $dbu)}]
    set east {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} { miss "pin $name is not placed"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[string match tile_* $name]} {
            set side north
            set layers {M5}
        } elseif {[string match res_* $name]} {
            set side east
            set layers {M4 M6}
            lappend east [list [$box yMin] $name [[$box getTechLayer] getName]]
        } else {
            set side south
            set layers {M5}
        }
        set at [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
                    east [expr {[$box xMax] == [$die xMax]}]]
        if {![dict get $at $side]} { miss "pin $name is not on the $side edge" }
        if {$layer ni $layers} { miss "pin $name is on $layer, not [join $layers { or }]" }
        if {$side ne "east" && [$box xMax] > $strip_clear} { miss "pin $name is within 10 um of the east strip" }
    }
    set order {res_valid res_ready res_first res_last}
    for {set i 63} {$i >= 0} {incr i -1} { lappend order "res_data\[$i\]" }
    set placed [lmap entry [lsort -integer -index 0 $east] { lindex $entry 1 }]
    if {$placed ne $order} { miss "east pins are not in port order: [lrange $placed 0 5] .." }
    set layers [lmap entry [lsort -integer -index 0 $east] { lindex $entry 2 }]
    for {set i 1} {$i < [llength $layers]} {incr i} {
        if {[lindex $layers $i] eq [lindex $layers $i-1]} { miss "east pins do not alternate M4 and M6"; break }
    }

    # Routing layers
    set low [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
    set high [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
    note "signal routing [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
    if {$low < 1 || $high != 7} { miss "signal routing is not within M1 to M7 with M7 on top" }

    check_chains $block
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    return NULL
}

# The port behind a net through buffers and pairs of inverters
proc buffered_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [expr {$inverted ? "" : [$driver getName]}] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The scan inputs behind a net, through buffers
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[chain_loads $out] }
        }
    }
    return $found
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set iterm [$inst findITerm CLK]; continue }
        set inputs [lmap i [$inst getITerms] { if {[$i isInputSignal]} { set i } else continue }]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# A flop whose D cone reaches a flop of another clock, or the asynchronous reset through buffers alone:
# the first stage of a synchronizer
proc first_stage {flop} {
    set root [clock_root [$flop findITerm CLK]]
    set pending [list [[$flop findITerm D] getNet] 1]
    set seen {}
    while {[llength $pending] && [dict size $seen] < 256} {
        set pending [lassign $pending net direct]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        if {[string match *dbBTerm* $driver]} {
            if {$direct && [$driver getName] eq "rst_n"} { return 1 }
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            if {[clock_root $clock_pin] ne $root} { return 1 }
            continue
        }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        foreach iterm $inputs { lappend pending [$iterm getNet] [expr {$direct && [llength $inputs] == 1}] }
    }
    return 0
}

# Chains: scan_in[i] through SI and QN to scan_out[i] = scan_mode & tail
proc check_chains {block} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
    }
    set lengths {}
    for {set i 0} {$i < 8} {incr i} {
        set port [$block findBTerm "scan_in\[$i\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { miss "scan_in\[$i\] drives nothing"; continue }
        set net [$port getNet]
        set count 0
        set roots {}
        while {1} {
            set next [chain_loads $net]
            if {[llength $next] > 1} { miss "chain $i forks at [$net getName]"; break }
            if {![llength $next]} break
            set flop [lindex $next 0]
            set tail $flop
            if {[dict get $scan_flops [$flop getName]]} { miss "chain $i loops at [$flop getName]"; break }
            dict set scan_flops [$flop getName] 1
            dict set roots [clock_root [$flop findITerm CLK]] 1
            if {[buffered_port [[$flop findITerm SE] getNet]] ne "scan_en"} { miss "[$flop getName] has no scan_en" }
            incr count
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} { miss "chain $i ends open at [$flop getName]"; break }
        }
        set out_net [[$block findBTerm "scan_out\[$i\]"] getNet]
        set gate [driver_of $out_net]
        set joined 0
        if {$gate ne "NULL" && ![string match *dbBTerm* $gate]} {
            set inputs [lmap iterm [[$gate getInst] getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
            set sources [lmap input $inputs { buffered_port $input }]
            set joined [expr {[llength $inputs] == 2 && $net in $inputs && "scan_mode" in $sources}]
        }
        if {!$joined} { miss "chain $i does not reach scan_out\[$i\] through a gate with scan_mode" }
        if {$count && [first_stage $tail]} { miss "chain $i ends on the synchronizer stage [$tail getName]" }
        set domain [expr {$i < 7 ? "clk" : "hclk"}]
        if {[dict keys $roots] ne [list $domain]} { miss "chain $i holds registers of [join [dict keys $roots] { and }], not $domain alone" }
        note "chain $i: $count flops on [join [dict keys $roots] { and }]"
        if {$i < 7} { lappend lengths $count }
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            miss "clock gate [$inst getName] has no scan_en on its test enable"
        }
    }
    set unchained [llength [lmap {name seen} $scan_flops { if {!$seen} { set name } else continue }]]
    if {$unchained} { miss "$unchained scan flops are in no chain" }
    if {[llength $lengths] == 7} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$shortest == 0 || $longest > 1.10 * $shortest} { miss "clk chains of $shortest to $longest flops, not within 10%" }
    }
}

if {[catch check_all message]} {
    puts "MISS the check could not run: $message"
    exit 2
}
if {[llength $misses]} {
    puts "Floorplan check: [llength $misses] misses"
    exit 1
}
puts "Floorplan check: all targets met"
exit 0
