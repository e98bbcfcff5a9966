# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains 7
set async_inputs {rst_n}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    return NULL
}

proc input_pins {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs [input_pins $inst]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# A flop whose D cone reaches a flop of another clock, or an asynchronous input through buffers alone:
# the first stage of a synchronizer. The cone is followed through logic up to a bounded size.
proc crossing_capture {flop root async_inputs} {
    set pending [list [[$flop findITerm D] getNet] 1]
    set seen {}
    while {[llength $pending] && [dict size $seen] < 256} {
        set pending [lassign $pending net direct]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        if {[string match *dbBTerm* $driver]} {
            if {$direct && [$driver getName] in $async_inputs} { return 1 }
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            if {[clock_root $clock_pin] ne $root} { return 1 }
            continue
        }
        set inputs [input_pins $inst]
        foreach iterm $inputs { lappend pending [$iterm getNet] [expr {$direct && [llength $inputs] == 1}] }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock domain
set domains {clk {} hclk {}}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} { error "Scan: [$inst getName] is clocked from '$root'" }
    dict lappend domains $root $inst
    if {[crossing_capture $inst $root $async_inputs]} { dict set first_stages [$inst getName] 1 }
}

# Order by location: stripes along x for the clk chains, then a serpentine in bands of 2.7 um
proc serpentine {insts} {
    set band [expr {2.7 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed [lmap inst $insts {
        lassign [center $inst] x y
        set row [expr {int($y / $band)}]
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set by_x [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains clk] {
    list [lindex [center $inst] 0] $inst
}]] { lindex $entry 1 }]
set total [llength $by_x]
set chains {}
for {set i 0} {$i < $clk_chains} {incr i} {
    set from [expr {$total * $i / $clk_chains}]
    set to [expr {$total * ($i + 1) / $clk_chains - 1}]
    lappend chains [serpentine [lrange $by_x $from $to]]
}
lappend chains [serpentine [dict get $domains hclk]]

# The narrow revision takes the base revision's chains, so that both revisions are one netlist up to
# buffers and sizes, and share their test patterns. Each line of the order file is one chain.
if {[info exists ::env(SCAN_ORDER_IN)] && $::env(SCAN_ORDER_IN) ne ""} {
    set order_file [open $::env(SCAN_ORDER_IN)]
    set lines [lsearch -all -inline -not [split [read $order_file] \n] {}]
    close $order_file
    if {[llength $lines] != [llength $chains]} {
        error "Scan: $::env(SCAN_ORDER_IN) holds [llength $lines] chains, not [llength $chains]"
    }
    set chains {}
    set named 0
    foreach line $lines {
        set chain {}
        foreach name $line {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
                error "Scan: $name of the order file is not a scan flop of this design"
            }
            lappend chain $inst
        }
        incr named [llength $chain]
        lappend chains $chain
    }
    if {$named != $total + [llength [dict get $domains hclk]]} {
        error "Scan: the order file names $named flops, the design has [expr {$total + [llength [dict get $domains hclk]]}]"
    }
}

# No chain ends on a synchronizer's first stage: move the last other flop to the tail
proc settle_tail {chain first_stages} {
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        set inst [lindex $chain $k]
        if {![dict exists $first_stages [$inst getName]]} {
            return [concat [lreplace $chain $k $k] [list $inst]]
        }
    }
    error "Scan: a chain holds only synchronizer first stages"
}

# The swap put scan_en on every scan flop; the port may have a buffer since
set scan_enable [[[lindex [dict get $domains clk] 0] findITerm SE] getNet]
set scan_mode [$block findNet scan_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]

set order_lines {}
set index 0
foreach chain $chains {
    set chain [settle_tail $chain $first_stages]
    lappend order_lines [lmap inst $chain { $inst getName }]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $port connect $net
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} { $se connect $scan_enable }
        set net [output_net $inst QN]
    }

    # The tail goes out through scan_out = scan_mode & tail, replacing the constant that synthesis left
    set port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$port getNet]
    set old [driver_of $out_net]
    if {$old ne "NULL" && ![string match *dbBTerm* $old]} {
        set old_inst [$old getInst]
        $old disconnect
        foreach iterm [$old_inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal]} {
                $iterm disconnect
                if {[llength [$input_net getITerms]] == 1} {
                    set tie [[lindex [$input_net getITerms] 0] getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $input_net
                    }
                }
            }
        }
        odb::dbInst_destroy $old_inst
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $scan_mode
    [$gate findITerm B] connect $net
    [$gate findITerm Y] connect $out_net
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [$block getDbUnitsPerMicron]}]
    $gate setPlacementStatus PLACED

    puts "Scan: chain $index, [llength $chain] flops, tail [[lindex $chain end] getName]"
    incr index
}

# Clock gates that synthesis inferred have their test enable tied low: give them scan_en
set regated 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} continue
        $se disconnect
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    $se connect $scan_enable
    incr regated
}
puts "Scan: $regated clock gates now take scan_en"

set order_file [open $::env(RESULTS_DIR)/scan_order.txt w]
foreach line $order_lines { puts $order_file $line }
close $order_file

# New gates onto the supplies
global_connect

source flow/place_checks.tcl
