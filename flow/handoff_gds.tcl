# GDS with a new library name, the rest copied byte for byte (tclsh SCRIPT INPUT OUTPUT NAME)

lassign $argv input_file output_file name
set input [open $input_file rb]
set output [open $output_file wb]

# Records up to LIBNAME, which follows HEADER and BGNLIB
set found 0
for {set count 0} {$count < 3} {incr count} {
    set head [read $input 4]
    if {[string length $head] != 4} break
    binary scan $head SuSu length type
    set body [read $input [expr {$length - 4}]]
    if {$type == 0x0206} {
        set found 1
        break
    }
    puts -nonewline $output $head$body
}
if {!$found} { error "$input_file has no LIBNAME among its first records" }

# Strings are padded to an even length with a NUL
set text $name
if {[string length $text] % 2} { append text \0 }
puts -nonewline $output [binary format SuSu [expr {[string length $text] + 4}] 0x0206]$text
fcopy $input $output
close $input
close $output
