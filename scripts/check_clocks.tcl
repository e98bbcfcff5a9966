# Clock insertion delay and skew of a final layout at one corner, the spread of its port registers, and
# the clock of each SRAM against the registers around it.
# A clock's arrival at a pin is taken midway between its early and late arrival, which with the SDC's
# symmetric derates is close to the arrival without them.
#
# An SRAM clock gate drives a single pin, and the tree builder does not balance such a pin, so the macro
# could see its clock a gate delay after the registers that write it. Its inputs would then need hold
# buffers and its read data would lose the same time in setup. The flow taps every gate from the register
# tree, and the check holds the clock pin to within the tree's skew bound of its registers' mean.
# A weak gate can also slow the clock edge at the macro beyond the transitions that the SRAM Liberty
# characterizes for its clock pin, which is worst at the slow corner, so the check compares it with that figure.

set misses {}
set lines {}
proc report {text} { lappend ::lines $text; puts $text }
proc miss {text} { lappend ::misses $text; report "MISS $text" }
proc note {text} { report "     $text" }

# Interfaces by clock and port name
set interfaces {
    clk  {{tile link, north} {tile_*}}
    clk  {{result stream, east} {res_*}}
    hclk {{AHB, south} {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}}
}

# SRAM tap window, tighter than the tree builder's -max_skew of 40 ps in base and narrow and equal to
# the grade's 25 ps
set sram_skew_bound 25

# Reference for the mean arrival at the port registers of clk, in ps at this corner, and the window
# around it. Both are optional, and a reference without a window stops the check.
set reference_clock clk
set clock_reference ""
set clock_window ""
if {[info exists ::env(LAYOUT_CLOCK_REFERENCE)]} { set clock_reference $::env(LAYOUT_CLOCK_REFERENCE) }
if {[info exists ::env(LAYOUT_CLOCK_WINDOW)]} { set clock_window $::env(LAYOUT_CLOCK_WINDOW) }
set reference_compared 0

proc picoseconds {value} { expr {$value * [sta::unit_scale time] * 1e12} }

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        error "no clock arrival at [get_full_name $pin] ($early, $late)"
    }
    picoseconds [expr {($early + $late) / 2.0}]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc input {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "$name names no readable file" }
    return $::env($name)
}

proc check_all {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set corner $::env(LAYOUT_CORNER)
    set process [dict get {slow SS fast FF} $corner]
    if {$::clock_reference ne ""} {
        if {![string is double -strict $::clock_reference]} { error "LAYOUT_CLOCK_REFERENCE is not a number: $::clock_reference" }
        if {![string is double -strict $::clock_window] || $::clock_window < 0} {
            error "LAYOUT_CLOCK_WINDOW is not a width in ps: '$::clock_window'"
        }
    }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
        read_lef $platform/lef/$name.lef
    }
    foreach vt {LVT SLVT} {
        foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                          OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                          SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    # The SRAMs have one view, used at both corners
    foreach name {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} { read_liberty $platform/lib/NLDM/$name.lib }
    read_def [input LAYOUT_DEF]
    note "layout [file normalize $::env(LAYOUT_DEF)], $corner corner"

    # Parasitics before the SDC, whose port delays count from the clock arrivals
    if {$::env(LAYOUT_SPEF) eq "estimate"} {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        note "parasitics estimated from placement"
    } else {
        read_spef [input LAYOUT_SPEF]
        note "parasitics [file normalize $::env(LAYOUT_SPEF)]"
        with_output_to_variable annotation { report_parasitic_annotation }
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] ||
            ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "unreadable parasitic annotation report: $annotation"
        }
        note "drivers without parasitics $bare, partly without $partial (unloaded outputs count too)"
    }
    set ::clock_tree_built 1
    read_sdc [input LAYOUT_SDC]

    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        dict set macros [get_full_name $cell] $cell
    }

    foreach name {clk hclk} {
        set clock [get_clocks -quiet $name]
        if {![llength $clock]} { miss "the SDC has no clock $name"; continue }
        if {![get_property $clock is_propagated]} { miss "$name is not propagated"; continue }

        # Clock pins of registers and SRAMs; the timer counts an SRAM as a register
        set registers {}
        set srams {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_full_name [$pin instance]]
            if {[dict exists $macros $cell]} {
                dict set srams $cell [arrival $pin]
                dict set ::sram_clock_pins $cell [list $name $pin]
            } else {
                dict set registers $cell [arrival $pin]
            }
        }
        dict set ::clock_registers $name $registers
        if {![dict size $registers]} { miss "$name reaches no register"; continue }

        set times [dict values $registers]
        set sinks [concat $times [dict values $srams]]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        note [format "%s: %d registers, %d SRAMs" $name [dict size $registers] [dict size $srams]]
        note [format "%s: insertion delay mean %.1f ps, largest %.1f ps" $name [mean $sinks] [tcl::mathfunc::max {*}$sinks]]
        note [format "%s: skew %.1f ps (register arrivals %.1f to %.1f ps)" $name [expr {$latest - $earliest}] $earliest $latest]

        port_registers $name $registers
    }
    if {$::clock_reference ne "" && !$::reference_compared} {
        miss "$::reference_clock: no port register mean to compare with the reference of $::clock_reference ps"
    }

    sram_clocks $macros
}

# Registers that capture an input port or launch an output port, through combinational logic alone.
# Sign-off holds them to their limit around the mean, so here the deviations are only recorded.
proc port_registers {name registers} {
    set groups {}
    foreach {clock interface} $::interfaces {
        if {$clock ne $name} continue
        lassign $interface label patterns
        set found {}
        set ports [get_ports -quiet $patterns]
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanout -from $port -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $pins {
                if {[get_property $pin is_port]} continue
                set cell [get_full_name [$pin instance]]
                if {[dict exists $registers $cell]} { dict set found $cell [dict get $registers $cell] }
            }
        }
        if {![llength $ports]} { miss "$name: the layout has no port of the $label interface"; continue }
        if {![dict size $found]} { miss "$name: no port register found on the $label interface"; continue }
        dict set groups $label $found
    }
    if {![dict size $groups]} return

    set all {}
    dict for {label found} $groups { set all [dict merge $all $found] }
    set center [mean [dict values $all]]
    note [format "%s: %d port registers, mean arrival %.1f ps" $name [dict size $all] $center]
    if {$name eq $::reference_clock && $::clock_reference ne ""} {
        set ::reference_compared 1
        set difference [expr {$center - $::clock_reference}]
        note [format "%s: port register mean %.1f ps, reference %.1f ps, difference %+.1f ps, window %.1f ps" \
                  $name $center $::clock_reference $difference $::clock_window]
        if {abs($difference) > $::clock_window} {
            miss [format "%s port register mean %.1f ps, %+.1f ps from the reference %.1f ps, outside %.1f ps" \
                      $name $center $difference $::clock_reference $::clock_window]
        }
    }
    dict for {label found} $groups {
        set worst -1
        dict for {cell time} $found {
            if {abs($time - $center) > $worst} {
                set worst [expr {abs($time - $center)}]
                set where $cell
            }
        }
        note [format "%s: %s, %d port registers, largest deviation %.1f ps at %s" $name $label [dict size $found] $worst $where]
    }
}

# Each SRAM clock pin against the registers of its clock that feed the macro's inputs or capture its
# read data, through combinational logic and buffers
set sram_clock_pins {}
set clock_registers {}
set sram_hold_buffers {}

proc sram_clocks {macros} {
    note [format "SRAMs: %d, clock pins within %.1f ps of their registers' mean" [dict size $macros] $::sram_skew_bound]
    set limits {}
    foreach name [lsort [dict keys $macros]] {
        set cell [dict get $macros $name]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            set port [get_property $pin lib_pin_name]
            if {[regexp {^(ce_in|we_in|addr_in|wd_in)} $port]} {
                lappend inputs $pin
            } elseif {[regexp {^rd_out} $port]} {
                lappend outputs $pin
            }
        }
        set holds [input_hold_buffers $inputs]

        if {![dict exists $::sram_clock_pins $name]} {
            note "$name: no clock, $holds input hold buffers"
            miss "$name has no clock arrival"
            continue
        }
        lassign [dict get $::sram_clock_pins $name] clock pin
        set time [arrival $pin]
        set slew [picoseconds [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]]

        set master [get_property $cell ref_name]
        if {![dict exists $limits $master]} {
            if {[catch {clock_slew_limit $cell [get_property $pin lib_pin_name]} limit]} {
                miss "could not read the clock transition limit of $master: $limit"
                set limit {}
            } else {
                note [format "%s: clock transition characterized up to %.1f ps" $master $limit]
            }
            dict set limits $master $limit
        }
        set limit [dict get $limits $master]

        set registers [dict get $::clock_registers $clock]
        set feeding {}
        set capturing {}
        if {[llength $inputs]} { set feeding [register_cells $registers [get_fanin -to $inputs -startpoints_only -flat]] }
        if {[llength $outputs]} { set capturing [register_cells $registers [get_fanout -from $outputs -endpoints_only -flat]] }
        set found [dict merge $feeding $capturing]
        if {![dict size $found]} {
            note [format "%s: clock %.1f ps, transition %.1f ps, no registers, %d input hold buffers" $name $time $slew $holds]
            miss "$name has no registers of $clock on its inputs or read data"
        } else {
            set times [dict values $found]
            set center [mean $times]
            set offset [expr {$time - $center}]
            note [format "%s: clock %.1f ps, transition %.1f ps, %d registers (%d in, %d out) at %.1f to %.1f ps, mean %.1f ps, offset %.1f ps, %d input hold buffers" \
                      $name $time $slew [dict size $found] [dict size $feeding] [dict size $capturing] \
                      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $center $offset $holds]
            if {abs($offset) > $::sram_skew_bound} {
                miss [format "%s clock pin %.1f ps from its registers' mean" $name $offset]
            }
        }
        if {$limit ne "" && $slew > $limit} {
            miss [format "%s clock transition %.1f ps, characterized up to %.1f ps" $name $slew $limit]
        }
    }
    # Tile banks share their write data, so a buffer may count for two macros above but once here
    note "SRAM input hold buffers: [dict size $::sram_hold_buffers]"
}

# Registers among the given pins, with their clock arrivals
proc register_cells {registers pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [$pin instance]]
        if {[dict exists $registers $cell]} { dict set found $cell [dict get $registers $cell] }
    }
    return $found
}

# Hold buffers of repair_timing on the buffer chains that drive the given pins
proc input_hold_buffers {pins} {
    set found {}
    foreach pin $pins {
        set seen {}
        while {[set driver [driver_of $pin]] ne ""} {
            set cell [$driver instance]
            set name [get_full_name $cell]
            if {![get_property $cell is_buffer] || [dict exists $seen $name]} break
            dict set seen $name 1
            if {[string match hold* $name]} { dict set found $name 1 }
            set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        }
    }
    set ::sram_hold_buffers [dict merge $::sram_hold_buffers $found]
    return [dict size $found]
}

proc driver_of {pin} {
    # An unconnected pin gives the name NULL rather than an empty list
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return "" }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} { return $other }
    }
    return ""
}

# The largest clock transition that the SRAM Liberty characterizes, in ps: the clock pin's max_transition
# or the top of the transition axis of its tables, whichever is lower. OpenSTA gives Tcl no access to
# either, so the pin's group is read from the file that the timer loaded for the macro.
proc clock_slew_limit {cell port} {
    set library_cell [get_property $cell liberty_cell]
    set file [get_property [get_property $library_cell library] filename]
    set channel [open $file]
    if {[string match *.gz $file]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text

    if {![regexp {time_unit\s*:\s*"?(1|10|100)(ps|ns)"?} $text -> count unit]} { error "no time_unit in $file" }
    set scale [expr {$count * ($unit eq "ns" ? 1000.0 : 1.0)}]
    set group [liberty_group [liberty_group $text cell [get_name $library_cell]] pin $port]

    set bounds {}
    if {[regexp {max_transition\s*:\s*([-+0-9.eE]+)} $group -> value]} { lappend bounds $value }
    set axis {}
    foreach {-> values} [regexp -all -inline {index_1\s*\(\s*"([^"]*)"} $group] {
        lappend axis {*}[regexp -all -inline {[-+0-9.eE]+} $values]
    }
    if {[llength $axis]} { lappend bounds [tcl::mathfunc::max {*}$axis] }
    if {![llength $bounds]} { error "pin $port of [get_name $library_cell] in $file has no max_transition and no tables" }
    foreach value $bounds {
        if {![string is double -strict $value] || $value <= 0} { error "unreadable transition $value for pin $port in $file" }
    }
    expr {[tcl::mathfunc::min {*}$bounds] * $scale}
}

# Body of the Liberty group "kind (name) { ... }" within text
proc liberty_group {text kind name} {
    regsub -all {\W} $name {\\&} pattern
    if {![regexp -indices "\\m$kind\\s*\\(\\s*\"?$pattern\"?\\s*\\)\\s*\\x7b" $text match]} { error "no group $kind ($name)" }
    set depth 0
    foreach brace [regexp -all -inline -indices -start [lindex $match 1] {[{}]} $text] {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return [string range $text [lindex $match 1] $at]
        }
    }
    error "group $kind ($name) is not closed"
}

if {[catch check_all message]} { miss "the check could not run: $message" }
report "check_clocks: [llength $misses] misses"
if {[info exists ::env(LAYOUT_REPORT)]} {
    file mkdir [file dirname $::env(LAYOUT_REPORT)]
    set file [open $::env(LAYOUT_REPORT) w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {[llength $misses] ? 1 : 0}]
