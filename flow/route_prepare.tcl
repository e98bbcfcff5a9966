# Before global routing: the stock repair that follows it keeps off the tile link's inputs and forks
# and counts their hold credit, as the repairs in the hooks do. flow/route_repair.tcl reads the
# constraints again and frees the nets before the stage writes them.

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source flow/link_inputs.tcl
hold_link_input_nets
credit_link_input_hold
