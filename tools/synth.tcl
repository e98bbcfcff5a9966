# Synthesis of bcr_engine at the slow corner, for the layout flow and the equivalence check.
# Words: sources file, SDC, netlist, report folder, stages folder, threads.
lassign $argv source_list sdc_file netlist report_dir stage_dir threads

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries: LVT first, so it gives the flops and clock buffers, then SLVT; SRAMs last
foreach vt {LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Barred cells: the platform's weak and scan cells, and DFFHQx4, which has no scan twin.
# The clock gates stay free, because the wrappers and the inferred gates need them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set_thread_count $threads

# Registers keep their names and values, so the sign-off rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

set sources {}
set list_file [open $source_list]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
read_rtl -top bcr_engine {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $stage_dir

report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_checks.txt
write_netlist $netlist
write_hints $stage_dir/hints
