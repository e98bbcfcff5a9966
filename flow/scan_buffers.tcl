# Buffers on the scan ports

# Function mode holds scan_en at 0, and repair leaves a constant net alone, so its 17,000 scan
# flops and clock gates would stay on one wire. Freed for this step, it gets a tree for slew and load.
unset_case_analysis [get_ports scan_en]

# The scan_out gates come in with the chains, after the ports got their buffers
foreach port [get_ports {scan_out[*]}] {
    insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name scan_out_buffer -net_name scan_out_net
}
