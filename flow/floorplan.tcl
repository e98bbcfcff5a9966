# Macro placement, from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros are placed from 50/56 of the base core in both revisions. That line lies 39 nm east of the
# narrow core, whose width is rounded down to whole sites. The vote table still ends 14 nm inside
# the narrow core, because its x is rounded down to the site grid.
lassign $::env(CORE_AREA_base) base_x0 - base_x1
set base_width [expr {(round($base_x1 * $dbu) - round($base_x0 * $dbu)) / double($dbu)}]
set narrow_x [expr {$core_x0 + $base_width * $::env(NARROW_SHARE)}]

# Macro pins on M4 land on tracks and the macros on row edges when y is a multiple of 2.16 um
# (0.27 um rows, 0.048 um M4 pitch); x is kept on the 0.054 um site grid.
proc on_grid {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }

# Instances of one master, in the order of the index in their names
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set index 0
        regexp {\[(\d+)\][^\[]*$} [$inst getName] -> index
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set channel 9.72

# Tile banks: four pairs, MY then R0, with the pins of each pair facing its channel.
# The row leaves 6.48 um of rows above it for the tile link registers.
set banks [macros_of fakeram_256x64]
set bank_width 16.72
set bank_height 42.0
set pair_width [expr {2 * $bank_width + $channel}]
set bank_y [on_grid [expr {$core_y1 - 6.48 - $bank_height}] 2.16]
set spare [expr {$narrow_x - $core_x0 - 4 * $pair_width}]
set gap [on_grid [expr {$spare / 4.0}] 0.054]
set x [on_grid [expr {$core_x0 + $gap / 2.0}] 0.054]
foreach {left right} $banks {
    place $left $x $bank_y MY
    place $right [on_grid [expr {$x + $bank_width + $channel}] 0.054] $bank_y R0
    set x [on_grid [expr {$x + $pair_width + $gap}] 0.054]
}

# The south row stands on the first 2.16 um line inside the core, so its pins meet the M4 tracks
set south_y [expr {round(ceil($core_y0 / 2.16 - 1e-6)) * 2.16}]

# Vote table in the south-east corner of the narrow outline, pins facing west
set vote [lindex [macros_of fakeram7_64x256] 0]
set vote_width 33.25
set vote_x [on_grid [expr {$narrow_x - $vote_width}] 0.054]
place $vote $vote_x $south_y R0

# Edge lists face each other across their channel, west of the vote unit's logic
set lists [macros_of fakeram7_256x32]
set list_width 8.36
set list_x [on_grid [expr {$vote_x - 32.4 - 2 * $list_width - $channel}] 0.054]
place [lindex $lists 0] $list_x $south_y MY
place [lindex $lists 1] [on_grid [expr {$list_x + $list_width + $channel}] 0.054] $south_y R0

# Channels between facing pin edges: soft blockages keep the placer's random logic out,
# so the pins have routing room; buffers and legalized cells may still go there.
proc channel_blockage {west east} {
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set bottom [[$west getBBox] yMin]
    set top [[$west getBBox] yMax]
    set blockage [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top]
    $blockage setSoft
}
foreach {left right} $banks { channel_blockage $left $right }
channel_blockage [lindex $lists 0] [lindex $lists 1]
