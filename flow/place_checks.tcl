# Checks and timing of the placed design; any miss stops the flow

set block [ord::get_db_block]
set misses {}

# Supplies: the grid is whole and every supply pin is on it
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend misses "grid $net: $message" }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend misses "$open_supplies supply pins are not connected" }

# Macros: fixed, inside the core, on the manufacturing grid, apart from each other and from the rows
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend misses "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend misses "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend misses "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$box xMin] < [$r xMax] && [$r xMin] < [$box xMax] && [$box yMin] < [$r yMax] && [$r yMin] < [$box yMax]} {
            lappend misses "$name overlaps row [$row getName]"
            break
        }
    }
}

# Threshold mix: SLVT on at most 35% of the standard cells
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr fast_cells }
}
set fast_share [expr {100.0 * $fast_cells / max($cells, 1)}]
puts [format "Cells: %d standard cells, %.1f%% SLVT" $cells $fast_share]
if {$fast_share > 35.0} { lappend misses [format "SLVT on %.1f%% of the cells" $fast_share] }

# Timing at the slow corner, function mode
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $report_dir/3_3_place_checks.rpt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/3_3_place_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_3_place_hold.rpt
puts "Placed timing (func, slow corner):"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Worst paths by the module they start and end in
proc module_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(.*?)\.[^.]*$} [lindex [split $name /] 0] -> path]} {
        return [join [lrange [split $path .] 0 1] .]
    }
    return top
}
set paths [open $report_dir/3_3_place_paths.rpt w]
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    set start [[[$path_end path] start_path] pin]
    set end [$path_end pin]
    set modules "[module_of $start] -> [module_of $end]"
    if {$slack < 0} { dict incr failing $modules }
    puts $paths [format "%8.1f  %-28s %s -> %s" $slack $modules [get_full_name $start] [get_full_name $end]]
}
close $paths
puts "Failing endpoints by module (of the worst 400):"
dict for {modules count} $failing { puts [format "  %5d  %s" $count $modules] }

# Every endpoint constrained in function mode
with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    lappend misses "check_setup is not clean in function mode"
}
with_output_to_variable unconstrained_text { report_checks -unconstrained -path_delay max -format end }
if {[regexp {Unconstrained} $unconstrained_text]} { lappend misses "unconstrained paths in function mode" }

# Each name in the constraints matches an object of the design
namespace eval strict_sdc {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::strict_sdc::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        foreach pattern $patterns {
            if {![llength [::strict_sdc::QUERY {*}$options -quiet [list $pattern]]]} {
                error "QUERY $pattern matches nothing"
            }
        }
        ::strict_sdc::QUERY {*}$args
    }]
}
foreach sdc $::env(MODE_SDC_FILES) {
    if {[catch {read_sdc $sdc} message]} { lappend misses "$sdc: $message" }
    with_output_to_variable setup_text { check_setup -verbose }
    if {[string trim $setup_text] ne ""} { lappend misses "check_setup is not clean under $sdc" }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::strict_sdc::$query ::$query
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

if {[llength $misses]} {
    foreach miss $misses { puts "Placement check: $miss" }
    error "placement checks failed: [llength $misses]"
}
puts "Placement checks: clean"
