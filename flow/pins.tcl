# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# North and south pins lie within the narrow outline, 10 um clear of the east strip. They are
# placed as shares of the narrow width, taken from the base core in both revisions, so they have
# the same places in both.
lassign $::env(CORE_AREA_base) base_x0 - base_x1
set base_width [expr {(round($base_x1 * $dbu) - round($base_x0 * $dbu)) / double($dbu)}]
set narrow_width [expr {$base_width * $::env(NARROW_SHARE)}]
set last_x [expr {$core_x0 + $narrow_width - 11.0}]

proc bus {name high} {
    set bits {}
    for {set i $high} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# Spread pins evenly from one point to another along an edge
proc spread {names layer x_from x_to y_from y_to} {
    set count [llength $names]
    set steps [expr {max($count - 1, 1)}]
    set i 0
    foreach name $names {
        set x [expr {$x_from + ($x_to - $x_from) * $i / double($steps)}]
        set y [expr {$y_from + ($y_to - $y_from) * $i / double($steps)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr i
    }
}

# Tile link, north
set tile_pins [concat tile_valid tile_ready tile_first [bus tile_angle 9] [bus tile_pitch 7] [bus tile_data 63]]
spread $tile_pins M5 [expr {$core_x0 + 8.0}] $last_x $die_y1 $die_y1

# Result stream, east, alternating M4 and M6 in port order
set result_pins [concat res_valid res_ready res_first res_last [bus res_data 63]]
set y 12.0
set i 0
foreach name $result_pins {
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    place_pin -pin_name $name -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
    set y [expr {$y + 1.2}]
    incr i
}

# AHB-Lite and its clock, south-west, under the register file
set bus_pins [concat hclk hresetn hsel hwrite hready [bus htrans 1] [bus hsize 2] [bus haddr 11] \
                  [bus hwdata 31] [bus hrdata 31] hreadyout hresp irq]
spread $bus_pins M5 [expr {$core_x0 + 6.0}] [expr {$core_x0 + 0.45 * $narrow_width}] $die_y0 $die_y0

# Core clock and reset, south, near the middle
place_pin -pin_name rst_n -layer M5 -location [list [expr {$core_x0 + 0.52 * $narrow_width}] $die_y0] -force_to_die_boundary
place_pin -pin_name clk -layer M5 -location [list [expr {$core_x0 + 0.53 * $narrow_width}] $die_y0] -force_to_die_boundary

# Scan, south-east of the clock
set scan_pins {scan_en scan_mode}
for {set i 0} {$i < 8} {incr i} { lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]" }
spread $scan_pins M5 [expr {$core_x0 + 0.57 * $narrow_width}] $last_x $die_y0 $die_y0
