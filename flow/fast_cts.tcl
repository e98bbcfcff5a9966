# After the clock tree, grade fast: the tile link's beat counter at the port registers' mean arrival

# The tile link's budget counts from the mean clock arrival at the registers, and the tree may clock
# u_tile_rx.link_beat before it, which the tile_first and tile_valid paths into it can't spare at
# 0.909 ns. Its clock pins then get buffers of their own behind their leaf, one at a time, until they
# come LINK_BEAT_OFFSET ps after the mean at SS, less half a buffer. A later clock costs hold at FF on
# the same inputs.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

proc link_beat_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {u_tile_rx.link_beat*} [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        }
    }
    if {[llength $pins] != 11} { error "link beat: [llength $pins] clock pins found, not 11" }
    return $pins
}

# Mean clock arrival of the registers at SS less the beat counter's, midway between early and late, in ps
proc link_beat_gap {} {
    set arrivals {}
    dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] { dict set arrivals [get_full_name $pin] $time }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set pins [link_beat_clock_pins]
    expr {$mean - [tcl::mathop::+ {*}[lmap pin $pins { dict get $arrivals [get_full_name $pin] }]] / [llength $pins]}
}

set index 0
set offset $::env(LINK_BEAT_OFFSET)
while {[set gap [link_beat_gap]] > 8.0 - $offset && $index < 3} {
    puts [format "Link beat: clocked %.1f ps before the port registers' mean" $gap]
    insert_buffer -load_pins [link_beat_clock_pins] -load_pins_on_diff_nets -buffer_cell $::env(LINK_BEAT_BUFFER) \
        -buffer_name link_beat_clock -net_name link_beat_clock
    estimate_parasitics -placement
    incr index
}
puts [format "Link beat: %d clock buffers, %.1f ps before the mean" $index $gap]

source flow/cts_repair.tcl
