# ECO routing: the edits on the release 1.1 database, and only the nets that they touch rerouted.
# No cell is added, moved or resized, so the database keeps its fill and needs no legalisation.
read_db $::env(ECO_START)
set block [ord::get_db_block]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -start_incremental
source flow/eco_edits.tcl

# A touched net's old wire ends at pins that it no longer has
foreach name $::eco_touched {
    set wire [[eco_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/antennas.rpt

write_db $::env(ECO_ROUTED)
