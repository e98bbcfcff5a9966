# A picture of the ECO around one decoder: the spare gates that it wired and their nets, highlighted
# over the routed layout. Environment: PICTURE_DEF, PICTURE_PNG, PICTURE_DECODER (0 or 1).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} { read_lef $platform/lef/$ram.lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The decoder's ECO nets and the spare gates on them
set tag "eco_fnc1_$::env(PICTURE_DECODER)_"
set spares {}
set nets {}
foreach net [$block getNets] {
    if {![string match ${tag}* [$net getName]]} continue
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match spare_* $name] && $name ni $spares} { lappend spares $name }
    }
}
if {![llength $spares]} { error "picture: no ECO nets named ${tag}*" }

# The edited points, which the spare gates now drive, keep their names from synthesis
foreach name $spares {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net ne "NULL" && [$net getName] ni $nets} { lappend nets [$net getName] }
}

set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach name $spares {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {8 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
               [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "picture: [llength $spares] spare gates and [llength $nets] ECO nets in $area um"

foreach name $spares { select -type Inst -name $name -highlight 0 }
foreach name $nets { select -type Net -name $name -highlight 1 }

set options {}
foreach layer {M1 M8 M9 V7 V8} { lappend options -display_option [list "Layers/$layer" false] }
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
lappend options -display_option {{Instances/Physical/Fill cell} false}
save_image -area $area -resolution 0.02 {*}$options $::env(PICTURE_PNG)
exit
