# Before the clock tree

# Clock wires are estimated as M5, where the tree mostly runs. The platform's figure has 2.7 times
# its resistance, which overstates the insertion delay.
set_wire_rc -clock -layer M5

# The tree builder would balance the SRAM clocks on branches apart from the registers that feed and
# read them, and every SRAM input would pay for the difference in hold buffers. So the SRAM clocks
# are set aside here and joined to the register tree once it stands (flow/cts_repair.tcl):
# - a tile bank or edge list has a clock gate of its own in its wrapper, which drives only the
#   macro's clock pin; the gate's clock input is set aside, and the gate stays on the macro;
# - the vote SRAM shares the vote unit's gated clock with registers; its clock pin is set aside.
set ::sram_gates {}
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    set gate NULL
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICGx[4-9]} [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne "NULL" && [llength [$clock_net getITerms]] == 2} {
        set gate_clock [$gate findITerm CLK]
        lappend ::sram_gates [list $inst $gate [$gate_clock getNet]]
        $gate_clock disconnect
    } else {
        lappend ::sram_clocks [list $inst $clock_net]
        $clock_pin disconnect
    }
}
puts "Clock tree: [llength $::sram_gates] SRAM clock gates and [llength $::sram_clocks] SRAM clock pins set aside"
