# Spare cells for metal-only changes, added before global placement
#
# 144 groups, the same in both revisions, each of a tie-low cell and eight gates whose inputs it holds
# at 0 and whose outputs stay open: two inverters, NAND2, NOR2, AOI22, OAI22, AO22 and a buffer. A
# metal-only change takes the gates of the nearest group. No spare flop is added: a flop with a tied
# clock would stand outside the scan chains and the register comparison with the RTL. The cells are
# marked dont_touch so that repair neither sizes nor removes them. Each group starts on a point of a grid
# over the core clear of the macros and their halos, and global placement places them with the logic,
# so that they take free room instead of pushing placed logic aside.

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
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set group 0} {$group < $spare_groups} {incr group} {
    lassign [lindex $points [expr {$group * [llength $points] / $spare_groups}]] x y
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
    foreach cell $cells {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        set x [expr {$x + [[$cell getMaster] getWidth] + $site_width}]
    }
    $low setDoNotTouch 1
}
global_connect
puts "Spares: $spare_groups groups of [expr {[llength $spare_kinds] + 1}] cells"
