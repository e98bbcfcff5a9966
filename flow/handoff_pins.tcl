# East pin order for the neighbor, from the final DEF (tclsh SCRIPT DEF OUTPUT TAG)

lassign $argv def_file output_file tag
set def [open $def_file]

# Units, outline and the pin section; the nets that follow are not read
set dbu 0
set die_x1 ""
set pins {}
set name ""
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA (.*);} $line -> points]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $points] {
            if {$die_x1 eq "" || $x > $die_x1} { set die_x1 $x }
        }
        continue
    }
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {![info exists in_pins]} continue
    if {[regexp {^END PINS} $line]} break

    if {[regexp {^\s*- (\S+) } $line -> name]} {
        dict set pins $name shapes {}
        dict set pins $name special [string match {*+ SPECIAL*} $line]
    }
    if {[regexp {\+ LAYER (\S+) \( (\-?\d+) (\-?\d+) \) \( (\-?\d+) (\-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        dict with pins $name { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
    }
    if {[regexp {\+ (?:FIXED|PLACED|COVER) \( (\-?\d+) (\-?\d+) \) (\S+)} $line -> x y orientation]} {
        # The pin placer writes every pin upright; any other orientation would need its transform here
        if {$orientation ne "N"} { error "pin $name has orientation $orientation" }
        dict set pins $name origin [list $x $y]
    }
}
close $def
if {$dbu == 0 || $die_x1 eq "" || ![dict size $pins]} {
    error "$def_file lacks its units, outline or pins"
}

# Signal pins whose shape reaches the east edge
set east {}
dict for {name pin} $pins {
    if {[dict get $pin special] || ![dict exists $pin origin]} continue
    lassign [dict get $pin origin] x y
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {$x + $x1 == $die_x1} {
            lappend east [list $name $layer [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
            break
        }
    }
}
if {![llength $east]} { error "no pin on the east edge of $def_file" }

set output [open $output_file w]
puts $output "# $tag"
puts $output [format "# bcr_engine east edge at x = %.3f um: pins from south to north, y in um at the pin's center" \
                  [expr {$die_x1 / double($dbu)}]]
puts $output "# pin layer y"
foreach pin [lsort -real -index 2 $east] {
    puts $output [format "%s %s %.3f" {*}$pin]
}
close $output
