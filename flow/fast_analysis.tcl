# Failing endpoints by class, on a routed database timed with another set of constraints

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ANALYSIS_MODE)
set sdc_file $::env(ANALYSIS_SDC)
set out_dir $::env(ANALYSIS_DIR)
foreach file [list $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef $sdc_file] {
    if {![file readable $file]} { error "cannot read $file" }
}

# Design and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corners [lmap scene [sta::corners] { $scene name }]
if {$corners ne {slow fast}} { error "expected the corners slow and fast, found '$corners'" }
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets count from the mean clock arrival, which needs the tree's latencies, so the
# parasitics are read before the constraints.
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [get_clocks {clk hclk}]] != 2} { error "$sdc_file does not define clk and hclk" }
puts "fast analysis: mode $mode, clk period [get_property [get_clocks clk] period] ps"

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

# Failing endpoints and the least slack of every class among the endpoints within a window
set windows {max 300 min 30}
set table [open $out_dir/${mode}_classes.txt w]
set listing [open $out_dir/${mode}_endpoints.txt w]
set paths_file $out_dir/${mode}_paths.txt
close [open $paths_file w]
puts $table [format "%-5s %-5s %-5s %-36s %7s %9s %10s  %s" \
                 mode corner check class failing "worst ps" "total ps" "worst endpoint"]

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
puts [exec cat $out_dir/${mode}_classes.txt]
