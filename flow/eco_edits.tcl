# FNC1 reported as GS: metal-only edits of the two Code 128 decoders, on spare gates
#
# In release 1.1 a value is interpreted in one block of logic whose results fan out to the text,
# length, active and last_value registers: raw_added0 (the value adds one character, before the
# commit gating), commit, and the seven bits of the first character. The edits change those signals
# exactly as the RTL patch changes added and char_first, so that every register behind them, with its
# reset and enable logic, follows on its own:
#
#   fnc1        = (last_value == 102) & (char_count != 1), from the registers alone
#   raw_added0 |= fnc1
#   char_first |= commit & fnc1 on the bits that are 1 in 0x1d (0, 2, 3, 4)
#   char_first &= ~fnc1 on the bits that are 0 in it and not already 0 for value 102 (1, 6)
#
# Bit 5 is 0 for value 102 in every code set once raw_added0 is set, and bit 7 has no register. The
# points are the nets that scripts/eco_points.py found in this database (ECO_POINTS). Each edit cuts
# the point's driver off its net onto a new net, and a spare gate drives the old net, which keeps its
# loads. Each gate comes from the spare group nearest to the cells that drive its inputs, by query on
# the groups' cell names, and only gates whose outputs are still open are taken.

set block [ord::get_db_block]
source $::env(ECO_POINTS)
set ::eco_touched {}
set ::eco_used {}

# Spare groups: the tie cell's place, and the kinds of the gates
set ::eco_groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    lappend ::eco_groups [list $group [$box xMin] [$box yMin]]
}
if {[llength $::eco_groups] == 0} { error "eco: no spare groups in the database" }

proc eco_touch {net} {
    if {[lsearch -exact $::eco_touched [$net getName]] < 0} { lappend ::eco_touched [$net getName] }
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# Ways to build each function from the spare kinds: cell, then the input pins in function order
# (a pin named twice takes the same input; an AO22 as AND2 keeps B1 and B2 on its group's tie-low net)
set ::eco_ways [dict create \
    NAND2 {{NAND2x2 {A B}} {OAI22x1 {{A1 A2} {B1 B2}}} {AOI22x1 {{A1 B1} {A2 B2}}}} \
    NOR2  {{NOR2x2 {A B}} {AOI22x1 {{A1 A2} {B1 B2}}} {OAI22x1 {{A1 B1} {A2 B2}}}} \
    INV   {{INVx4 {A}} {INVx2 {A}} {NAND2x2 {{A B}}} {NOR2x2 {{A B}}}} \
    BUF   {{BUFx4 {A}}} \
    AND2  {{AO22x2 {A1 A2}}} \
    OR2   {{AO22x2 {{A1 A2} {B1 B2}}}} \
    AO22  {{AO22x2 {A1 A2 B1 B2}}} \
    AOI22 {{AOI22x1 {A1 A2 B1 B2}}}]

# A free spare cell for a function: the nearest, where a way other than the first counts 15 um
# farther, so that a group's own NAND2 and NOR2 go before its complex gates
proc eco_take {function x y} {
    set block [ord::get_db_block]
    set penalty [expr {15 * [$block getDbUnitsPerMicron]}]
    set best {}
    foreach entry $::eco_groups {
        lassign $entry group gx gy
        set rank 0
        foreach way [dict get $::eco_ways $function] {
            lassign $way kind pins
            set name "spare_${group}_$kind"
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [lsearch -exact $::eco_used $name] < 0 && [[$inst findITerm Y] getNet] eq "NULL"} {
                set score [expr {abs($gx - $x) + abs($gy - $y) + $rank * $penalty}]
                if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $inst $pins $name] }
            }
            incr rank
        }
    }
    if {$best eq ""} { error "eco: no free spare gate for $function near ($x, $y)" }
    lassign $best score inst pins name
    lappend ::eco_used $name
    return [list $inst $pins]
}

# Centre of the cells that drive the given nets
proc eco_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# One gate: a spare cell near the cells that drive its inputs, whose inputs leave the tie net for the
# given nets, and whose output drives the output net (a new one by that name, or an existing one)
proc eco_gate {function inputs output} {
    set block [ord::get_db_block]
    lassign [eco_centre $inputs] x y
    lassign [eco_take $function $x $y] inst pins

    # Spares and their tie nets are dont_touch, so that repair leaves them; they are again once wired
    $inst setDoNotTouch 0
    foreach net $inputs pin_group $pins {
        foreach pin $pin_group {
            set iterm [$inst findITerm $pin]
            set tie [$iterm getNet]
            if {$tie ne "NULL"} {
                eco_touch $tie
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch 1
            }
            $iterm connect $net
        }
        eco_touch $net
    }
    set net [$block findNet $output]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $output] }
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
    eco_touch $net
    puts "eco: $function [$inst getName] ([[$inst getMaster] getName]) drives $output"
    return $net
}

# Cut a point's driver off its net onto a new net; the point net then waits for its new driver
proc eco_cut {name new_name} {
    set block [ord::get_db_block]
    set net [eco_net $name]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} { error "eco: net $name has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set cut [odb::dbNet_create $block $new_name]
    $driver disconnect
    $driver connect $cut
    eco_touch $net
    eco_touch $cut
    return $cut
}

foreach decoder {0 1} {
    set tag "eco_fnc1_$decoder"
    foreach key {last_value0 last_value1 last_value2 last_value3 last_value4 last_value5 last_value6
                 char_count0 char_count1 char_count2 char_count3 char_count4 commit} {
        set in($key) [eco_net $::eco_point($decoder,$key)]
    }

    # fnc1 from the inverted register outputs: last_value 1100110, char_count not 00001
    set value_65   [eco_gate NOR2 [list $in(last_value6) $in(last_value5)] ${tag}_value_65]
    set value_21   [eco_gate NOR2 [list $in(last_value2) $in(last_value1)] ${tag}_value_21]
    set value_43_n [eco_gate NAND2 [list $in(last_value4) $in(last_value3)] ${tag}_value_43_n]
    set value_n    [eco_gate NAND2 [list $value_65 $value_21] ${tag}_value_6521_n]
    set value_high [eco_gate NOR2 [list $value_n $value_43_n] ${tag}_value_6to1]
    set count_21   [eco_gate NAND2 [list $in(char_count1) $in(char_count2)] ${tag}_count_21]
    set count_43   [eco_gate NAND2 [list $in(char_count3) $in(char_count4)] ${tag}_count_43]
    set count_zero [eco_gate NOR2 [list $count_21 $count_43] ${tag}_count_high_zero]
    set value_0    [eco_gate INV [list $in(last_value0)] ${tag}_value_0]
    set count_0    [eco_gate INV [list $in(char_count0)] ${tag}_count_0]
    set low_ok     [eco_gate AOI22 [list $value_0 $value_0 $count_zero $count_0] ${tag}_value_0_count]
    set fnc1       [eco_gate AND2 [list $value_high $low_ok] ${tag}_fnc1]

    # raw_added0 |= fnc1, on the path to the length and the text enables, so in one gate
    set raw [eco_cut $::eco_point($decoder,raw_added0) ${tag}_raw_added0]
    eco_gate OR2 [list $raw $fnc1] $::eco_point($decoder,raw_added0)

    # The character bits take fnc1 through a buffer, off that path
    set fnc1_copy [eco_gate BUF [list $fnc1] ${tag}_fnc1_copy]
    set fnc1_n [eco_gate INV [list $fnc1_copy] ${tag}_fnc1_n]

    # Bits set in 0x1d, on a committed FNC1
    foreach bit {0 2 3 4} {
        set char [eco_cut $::eco_point($decoder,char_first$bit) ${tag}_char_first$bit]
        eco_gate AO22 [list $in(commit) $fnc1_copy $char $char] $::eco_point($decoder,char_first$bit)
    }

    # Bits cleared in 0x1d
    foreach bit {1 6} {
        set char [eco_cut $::eco_point($decoder,char_first$bit) ${tag}_char_first$bit]
        set char_n [eco_gate NAND2 [list $char $fnc1_n] ${tag}_char_first${bit}_n]
        eco_gate INV [list $char_n] $::eco_point($decoder,char_first$bit)
    }
}
puts "eco: [llength $::eco_used] spare gates used, [llength $::eco_touched] nets touched"
