# Before the clock tree

# Clock wires are estimated as M5, where the tree mostly runs. The platform's figure has 2.7 times
# its resistance, which overstates the insertion delay.
set_wire_rc -clock -layer M5

# SRAM clock pins are set aside here, and each gets a buffer of its own on the register tree once
# the tree stands. The tree builder would otherwise balance them on a branch apart from the
# registers that feed them, and every SRAM input would pay for the difference in hold buffers.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    lappend ::sram_clocks [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins set aside"
