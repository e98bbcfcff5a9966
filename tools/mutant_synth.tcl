# Synthesis of a mutated RTL copy for the mutant equivalence jobs.
# Words: top, netlist, stages folder, threads, top parameters (NAME=VALUE,... or none), then the sources.
lassign $argv top netlist stage_dir threads parameters
set sources [lrange $argv 5 end]

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

set_thread_count $threads

# Unreset registers that only ever load one constant would go under the default policy, and the
# reference keeps them, so every register stays. No clock gate is inferred, so that every register
# of the reference finds its partner by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameter_options {}
if {$parameters ne "none"} {
    foreach parameter [split $parameters ,] {
        lappend parameter_options -parameter $parameter
    }
}

read_rtl -top $top {*}$parameter_options {*}$sources
synthesize -stages $stage_dir
write_netlist $netlist
write_hints $stage_dir/hints
