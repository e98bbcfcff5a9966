# Clock insertion delay and skew of a final layout at one corner, and the spread of its port registers.
# A clock's arrival at a pin is taken midway between its early and late arrival, which with the SDC's
# symmetric derates is close to the arrival without them.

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
        if {[[$inst getMaster] isBlock]} { dict set macros [get_full_name [get_cells [$inst getName]]] 1 }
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
            } else {
                dict set registers $cell [arrival $pin]
            }
        }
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

if {[catch check_all message]} { miss "the check could not run: $message" }
report "check_clocks: [llength $misses] misses"
if {[info exists ::env(LAYOUT_REPORT)]} {
    file mkdir [file dirname $::env(LAYOUT_REPORT)]
    set file [open $::env(LAYOUT_REPORT) w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {[llength $misses] ? 1 : 0}]
