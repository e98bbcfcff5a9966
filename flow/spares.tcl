# Spare cells for metal-only changes, added before global placement
#
# 144 groups, the same in both revisions, each of a tie-low cell and eight gates whose inputs it holds
# at 0 and whose outputs stay open: two inverters, NAND2, NOR2, AOI22, OAI22, AO22 and a buffer. A
# metal-only change takes the gates of the nearest group. No spare flop is added: a flop with a tied
# clock would stand outside the scan chains and the register comparison with the RTL. The cells are
# marked dont_touch so that repair neither sizes nor removes them. Each group stands on a point of a
# grid over the core clear of the macros and their halos, legal on the row there (site grid, the row's
# orientation, clear of taps and end caps), and is fixed, so that placement keeps the groups spread over
# the core. Placed with the logic instead, the groups have no wire to any other cell, and global
# placement moved every one of them into the free room west of the logic.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_groups 144
set spare_kinds {INVx4 INVx2 NAND2x2 NOR2x2 AOI22x1 OAI22x1 AO22x2 BUFx4}

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "spares: no cell ${name}_ASAP7_75t_L" }
    return $master
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {3 * $dbu}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Grid points clear of the macros, row by row from the south-west corner
set steps 16
set points {}
for {set row 0} {$row < $steps} {incr row} {
    for {set column 0} {$column < $steps} {incr column} {
        set x [expr {[$core xMin] + int(([$core dx] - 8 * $dbu) * ($column + 0.5) / $steps)}]
        set y [expr {[$core yMin] + int(([$core dy] - $dbu) * ($row + 0.5) / $steps)}]
        set free 1
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 + 6 * $dbu && $y >= $y0 && $y <= $y1} { set free 0; break }
        }
        if {$free} { lappend points [list $x $y] }
    }
}
if {[llength $points] < $spare_groups} {
    error "spares: only [llength $points] free grid points for $spare_groups groups"
}

set tie_master [spare_master TIELOx1]
set masters [lmap kind $spare_kinds { spare_master $kind }]

# Rows, and the fixed cells that stand in each (taps, end caps), as x intervals by the row's yMin
set rows [$block getRows]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row $rows {
        set rbox [$row getBBox]
        if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
            dict lappend occupied [$rbox yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
# Rows that cover x, the one that holds y first, then the others by their distance from y
proc spare_rows {rows x y} {
    set found {}
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend found [list [expr {abs($y - $middle)}] $row]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
# The first x at or after x, on the row's site grid, where width fits clear of every interval
proc spare_fit {row x width intervals} {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set origin [$box xMin]
    set x [expr {$origin + (($x - $origin + $step - 1) / $step) * $step}]
    while {$x + $width <= [$box xMax]} {
        set clear 1
        foreach interval $intervals {
            lassign $interval x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set clear 0
                set x [expr {$origin + (($x1 - $origin + $step - 1) / $step) * $step}]
                break
            }
        }
        if {$clear} { return $x }
    }
    return -1
}

set gap [[[lindex $rows 0] getSite] getWidth]
set widths [concat [list [$tie_master getWidth]] [lmap master $masters { $master getWidth }]]
for {set group 0} {$group < $spare_groups} {incr group} {
    lassign [lindex $points [expr {$group * [llength $points] / $spare_groups}]] x y
    # The nearest row at the point in which the whole group fits, cell after cell
    # (from the point, or 10 um west of it where a row ends at a macro's halo just east of it)
    set spots {}
    foreach start [list $x [expr {$x - 10 * $dbu}]] {
        foreach row [lrange [spare_rows $rows $start $y] 0 5] {
            set rbox [$row getBBox]
            set intervals [expr {[dict exists $occupied [$rbox yMin]] ? [dict get $occupied [$rbox yMin]] : {}}]
            set next $start
            set spots {}
            foreach width $widths {
                set at [spare_fit $row $next $width $intervals]
                if {$at < 0} { set spots {}; break }
                lappend spots $at
                set next [expr {$at + $width + $gap}]
            }
            if {[llength $spots]} break
        }
        if {[llength $spots]} break
    }
    if {![llength $spots]} { error "spares: group $group fits in no row near ($x, $y)" }
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
    set low [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach kind $spare_kinds master $masters {
        set cell [odb::dbInst_create $block $master "spare_${group}_$kind"]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend cells $cell
    }
    foreach cell $cells at $spots width $widths {
        $cell setOrient [$row getOrient]
        $cell setLocation $at [$rbox yMin]
        $cell setPlacementStatus FIRM
        $cell setDoNotTouch 1
        dict lappend occupied [$rbox yMin] [list $at [expr {$at + $width}]]
    }
    $low setDoNotTouch 1
}
global_connect
puts "Spares: $spare_groups groups of [expr {[llength $spare_kinds] + 1}] cells, fixed on a grid over the core"
