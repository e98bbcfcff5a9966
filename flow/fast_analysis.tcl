# Endpoints by class and the SLVT share on their paths, on a routed database timed with another set of
# constraints

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ANALYSIS_MODE)
set sdc_file $::env(ANALYSIS_SDC)
set out_dir $::env(ANALYSIS_DIR)
set stage [expr {[info exists ::env(ANALYSIS_STAGE)] ? $::env(ANALYSIS_STAGE) : "final"}]
if {$stage ni {placed final}} { error "ANALYSIS_STAGE is placed or final, not $stage" }
set database [dict get {placed 3_place.odb final 6_final.odb} $stage]
set files [list $::env(RESULTS_DIR)/$database $sdc_file]
if {$stage eq "final"} { lappend files $::env(RESULTS_DIR)/6_final.spef }
foreach file $files {
    if {![file readable $file]} { error "cannot read $file" }
}

# Design and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database
source $::env(PLATFORM_DIR)/setRC.tcl
set corners [lmap scene [sta::corners] { $scene name }]
if {$corners ne {slow fast}} { error "expected the corners slow and fast, found '$corners'" }

# The port budgets count from the mean clock arrival, which needs the tree's latencies, so the
# parasitics are read before the constraints. Before the tree the clocks are ideal and the wires are
# estimated from the placement.
if {$stage eq "final"} {
    foreach corner $corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
} else {
    read_sdc $sdc_file
    estimate_parasitics -placement
}
if {[llength [get_clocks {clk hclk}]] != 2} { error "$sdc_file does not define clk and hclk" }
puts "class analysis: $stage, mode $mode, clk period [get_property [get_clocks clk] period] ps"

# Classes, in order of precedence
set classes {crossing reset tile_link grant_loop decoder_arithmetic clock_gate sram_read rest}
set class_title {
    crossing           "clk and hclk crossing (max_delay)"
    reset              "core reset rst_n (max_delay)"
    tile_link          "tile link input"
    grant_loop         "bank grant loop, lane lookup accept"
    decoder_arithmetic "decoder arithmetic"
    clock_gate         "clock gate enable"
    sram_read          "SRAM read"
    rest               "rest"
}

# Registers that end the grant loop (the arbiter's pointer and routes, the address and enable
# registers beside each bank, and the lane's request, waiting and grant delay registers) and the
# lane's lookup accept (the word cache's allocation and the sample queue's valid bits)
set loop_ends [list {u_bank_arbiter.*} {u_tile_store.g_bank\[*\].address_q*} {u_tile_store.g_bank\[*\].enable_q*} \
                   {g_lane\[*\].u_lane.u_fetch.port_*} {g_lane\[*\].u_lane.u_fetch.delay_valid*} \
                   {g_lane\[*\].u_lane.u_fetch.queue_valid*} {g_lane\[*\].u_lane.u_fetch.u_word_cache.tag*} \
                   {g_lane\[*\].u_lane.u_fetch.u_word_cache.last_user*} \
                   {g_lane\[*\].u_lane.u_fetch.u_word_cache.busy_entry*} \
                   {g_lane\[*\].u_lane.u_fetch.u_word_cache.allocated*}]
set decoder_blocks [list {g_direction\[*\].u_dec_*} {g_lane\[*\].u_lane.u_quantizer.*}]
set adder_cells {FAx1_* HAxp5_*}

proc matches_any {names patterns} {
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return 1 }
        }
    }
    return 0
}

proc cell_of {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { return "" }
    [$inst cell] name
}

proc register_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_full_name [$pin instance]
}

# A clock gate's enable ends where the registers behind the gate do, so the rules match it by the
# registers that it clocks, through the buffers of the tree. The database escapes the brackets of
# these names, and the timer does not.
proc gated_registers {gate_name} {
    if {[info exists ::gated($gate_name)]} { return $::gated($gate_name) }
    set found {}
    set gate [[ord::get_db_block] findInst $gate_name]
    if {$gate eq "NULL"} { error "clock gate $gate_name is not in the database" }
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found [string map {\\ ""} [$inst getName]]
            }
        }
    }
    set ::gated($gate_name) $found
}

proc through_adder {path_end} {
    foreach point [get_property $path_end points] {
        set pin [$point pin]
        if {[$pin is_top_level_port]} continue
        if {[matches_any [cell_of $pin] $::adder_cells]} { return 1 }
    }
    return 0
}

# Every endpoint in the window must land in one of these. "rest" takes only the endpoint kinds that
# the other rules leave, and anything else stops the run.
proc classify {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_register [register_of $end]
    if {[string match ICG* [cell_of $end]]} { set end_register [gated_registers $end_register] }
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]

    if {[$path_end is_path_delay]} {
        if {[$start is_top_level_port] && $start_name eq "rst_n"} { return reset }
        if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
            return crossing
        }
        error "max_delay path from $start_name to [get_full_name $end] is neither a crossing nor the core reset"
    }
    if {[$start is_top_level_port] && [string match tile_* $start_name]} { return tile_link }
    if {[$end is_top_level_port] && [get_full_name $end] eq "tile_ready"} { return tile_link }
    # A scan input ends a shift path, whatever register it belongs to.
    set scan_pin [expr {![$end is_top_level_port] && [get_property $end lib_pin_name] eq "SI"}]
    if {!$scan_pin && [matches_any $end_register $::loop_ends]} {
        return grant_loop
    }
    if {!$scan_pin && [matches_any $end_register $::decoder_blocks] && [through_adder $path_end]} {
        return decoder_arithmetic
    }
    if {[string match ICG* [cell_of $end]]} { return clock_gate }
    if {![$start is_top_level_port] && [string match fakeram* [cell_of $start]]} { return sram_read }

    set role [$path_end check_role]
    if {[$end is_top_level_port] && [$path_end is_output_delay]} { return rest }
    if {![$end is_top_level_port] && $role in {setup hold}} { return rest }
    error "[get_full_name $end] ($role, from $start_name) matches no class"
}

proc slack_ps {path_end} { expr {[$path_end slack] * 1e12} }

proc sequential {master} {
    if {![info exists ::sequential($master)]} {
        set lib_cells [get_lib_cells -quiet */$master]
        if {![llength $lib_cells]} { error "no Liberty cell for $master" }
        set ::sequential($master) [get_property [lindex $lib_cells 0] is_sequential]
    }
    return $::sequential($master)
}

# Cells between the launching and the capturing element of a path, as a dict from instance to master.
# A register or clock gate here would mean a latch or a loop that no class expects, so it stops the run.
proc path_cells {path_end} {
    set end [get_property $path_end endpoint]
    set ends {}
    foreach pin [list [get_property $path_end startpoint] $end] {
        if {![$pin is_top_level_port]} { lappend ends [get_full_name [$pin instance]] }
    }
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [$point pin]
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {$name in $ends || [dict exists $cells $name]} continue
        set master [cell_of $pin]
        if {[sequential $master]} { error "$master $name lies inside the path to [get_full_name $end]" }
        dict set cells $name $master
    }
    return $cells
}

proc slvt_share {cells slvt} {
    if {$cells == 0} { return "-" }
    format %.2f [expr {100.0 * $slvt / $cells}]
}

# The module of a register, for the break-down of the rest
proc block_of {pin} {
    if {[$pin is_top_level_port]} { return "ports" }
    if {[get_property $pin lib_pin_name] eq "SI"} { return "scan inputs" }
    set name [get_full_name [$pin instance]]
    set cut [string last . $name]
    expr {$cut < 0 ? "top" : [string range $name 0 $cut-1]}
}

# An endpoint can end paths of several groups (a max_delay path and a clock's own), and the report
# gives the worst of each, so the slack picks the one path.
proc path_report {path_end title delay corner} {
    set file [open $::paths_file a]
    puts $file "# $title"
    close $file
    set slack [slack_ps $path_end]
    report_checks -to [get_property $path_end endpoint] -path_delay $delay -corner $corner \
        -slack_min [expr {$slack - 0.05}] -slack_max [expr {$slack + 0.05}] -digits 1 \
        -fields {slew cap fanout} >> $::paths_file
}

# SLVT share of the whole layout by the layout check's rules: fill, decap, taps and macros are left
# out, ties and registers counted. The second row leaves the registers and clock gates out as well.
proc design_cells {} {
    set logic 0
    set slvt 0
    set combinational 0
    set combinational_slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        set is_slvt [string match *_ASAP7_75t_SL $name]
        incr logic
        incr slvt $is_slvt
        if {[sequential $name]} continue
        incr combinational
        incr combinational_slvt $is_slvt
    }
    list "design, logic cells" $logic $slvt "design, without registers" $combinational $combinational_slvt
}

# Failing endpoints and the least slack of every class among the endpoints within a window
set windows {max 300 min 30}
set table [open $out_dir/${mode}_classes.txt w]
set listing [open $out_dir/${mode}_endpoints.txt w]
set paths_file $out_dir/${mode}_paths.txt
close [open $paths_file w]
puts $table [format "%-5s %-5s %-5s %-36s %7s %9s %10s  %s" \
                 mode corner check class failing "worst ps" "total ps" "worst endpoint"]

# Endpoints within the window by class, and at SS setup the distinct cells on their worst paths and
# the SLVT among them, within the window and within 100 ps of failing. Registers, clock gates,
# macros and ports are left out of the path cells, while the design rows count them as the layout
# check does.
set slvt_windows [list [dict get $windows max] 100]
set window_table [open $out_dir/${mode}_window.txt w]
puts $window_table [format "%-5s %-5s %-5s %-52s %7s %9s %7s %6s %7s %7s %7s %6s %7s" mode corner check class \
                        "in [lindex $slvt_windows 0]" "worst ps" cells SLVT "SLVT %" \
                        "in [lindex $slvt_windows 1]" cells SLVT "SLVT %"]

foreach corner $corners {
    foreach {delay check} {max setup min hold} {
        set all [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        if {![llength $all]} { error "no timed endpoint at $corner ($check) in mode $mode" }
        set window [dict get $windows $delay]
        set path_ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                           -endpoint_path_count 1 -slack_max $window -sort_by_slack]

        foreach class $classes {
            set count($class) 0
            set total($class) 0.0
            unset -nocomplain worst($class)
        }
        array unset rest_blocks
        set within {}
        set least_slack {}
        set on_path {}
        set reached {}
        set failing 0
        foreach path_end $path_ends {
            set class [classify $path_end]
            set slack [slack_ps $path_end]
            set end [get_property $path_end endpoint]
            if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
                set worst($class) [list $slack $path_end]
            }
            puts $listing [format "%-5s %-5s %-5s %-18s %8.1f  %s  from %s" $mode $corner $check $class $slack \
                               [get_full_name $end] [get_full_name [get_property $path_end startpoint]]]
            set groups [list $class all]
            if {$class eq "rest"} { lappend groups "rest in [block_of $end]" }
            foreach group $groups {
                dict set within $group [get_full_name $end] 1
                if {![dict exists $least_slack $group] || $slack < [dict get $least_slack $group]} {
                    dict set least_slack $group $slack
                }
            }
            if {$corner eq "slow" && $check eq "setup"} {
                set cells [path_cells $path_end]
                foreach limit $slvt_windows {
                    if {$slack > $limit} continue
                    foreach group $groups {
                        dict set reached $group $limit [get_full_name $end] 1
                        foreach {name master} $cells { dict set on_path $group $limit $name $master }
                    }
                }
            }
            if {$slack >= 0} continue
            incr failing
            incr count($class)
            set total($class) [expr {$total($class) + $slack}]
            if {$class eq "rest"} {
                set block [block_of $end]
                if {![info exists rest_blocks($block)]} { set rest_blocks($block) [list 0 $slack $path_end] }
                lassign $rest_blocks($block) number least block_end
                if {$slack < $least} { lassign [list $slack $path_end] least block_end }
                set rest_blocks($block) [list [incr number] $least $block_end]
            }
        }

        foreach class $classes {
            if {[info exists worst($class)]} {
                lassign $worst($class) slack path_end
                set least [format %.1f $slack]
                set endpoint [get_full_name [get_property $path_end endpoint]]
            } else {
                set least ">$window"
                set endpoint "-"
            }
            puts $table [format "%-5s %-5s %-5s %-36s %7d %9s %10.1f  %s" $mode $corner $check \
                             [dict get $class_title $class] $count($class) $least $total($class) $endpoint]
        }
        puts $table [format "%-5s %-5s %-5s %-36s %7d %9.1f" $mode $corner $check "all endpoints" $failing \
                         [slack_ps [lindex $all 0]]]
        foreach block [lsort [array names rest_blocks]] {
            lassign $rest_blocks($block) number slack
            puts $table [format "%-5s %-5s %-5s   rest in %-26s %7d %9.1f" $mode $corner $check $block $number $slack]
        }
        puts $table ""

        # At SS setup the rest is broken down by module where it comes within 100 ps of failing.
        set groups [concat $classes all]
        if {$corner eq "slow" && $check eq "setup"} {
            foreach group [lsort [dict keys $within "rest in *"]] {
                if {[dict exists $reached $group [lindex $slvt_windows end]]} { lappend groups $group }
            }
        }
        foreach group $groups {
            set title [expr {[dict exists $class_title $group] ? [dict get $class_title $group] : "  $group"}]
            if {$group eq "all"} { set title "all endpoints" }
            set count_in [expr {[dict exists $within $group] ? [dict size [dict get $within $group]] : 0}]
            if {$group eq "all"} {
                set least_text [format %.1f [slack_ps [lindex $all 0]]]
            } elseif {[dict exists $least_slack $group]} {
                set least_text [format %.1f [dict get $least_slack $group]]
            } else {
                set least_text ">$window"
            }
            set row [format "%-5s %-5s %-5s %-52s %7d %9s" $mode $corner $check $title $count_in $least_text]
            if {$corner eq "slow" && $check eq "setup"} {
                foreach limit $slvt_windows {
                    set masters [expr {[dict exists $on_path $group $limit] ? [dict values [dict get $on_path $group $limit]] : {}}]
                    set slvt [llength [lsearch -all $masters *_ASAP7_75t_SL]]
                    set ends_in [expr {[dict exists $reached $group $limit] ? [dict size [dict get $reached $group $limit]] : 0}]
                    if {$limit ne [lindex $slvt_windows 0]} { append row [format " %7d" $ends_in] }
                    append row [format " %7d %6d %7s" [llength $masters] $slvt [slvt_share [llength $masters] $slvt]]
                }
            }
            puts $window_table $row
        }
        if {$corner eq "slow" && $check eq "setup"} {
            foreach {title cells slvt} [design_cells] {
                puts $window_table [format "%-5s %-5s %-5s %-52s %7s %9s %7d %6d %7s" $mode $corner $check $title "" "" \
                                        $cells $slvt [slvt_share $cells $slvt]]
            }
        }
        puts $window_table ""

        # Worst path of all, and at the slow corner or on a failure, of each class and of each block
        # of the rest that fails
        path_report [lindex $all 0] "$mode $corner $check, all endpoints" $delay $corner
        if {$corner ne "slow" && $failing == 0} continue
        foreach class $classes {
            if {![info exists worst($class)]} continue
            path_report [lindex $worst($class) 1] "$mode $corner $check, [dict get $class_title $class]" \
                $delay $corner
        }
        foreach block [lsort [array names rest_blocks]] {
            path_report [lindex $rest_blocks($block) 2] "$mode $corner $check, rest in $block" $delay $corner
        }
    }
}
close $listing
close $table
close $window_table
puts [exec cat $out_dir/${mode}_classes.txt]
puts [exec cat $out_dir/${mode}_window.txt]
