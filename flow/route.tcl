# Detailed route, then antenna repair on the routed wires until none is left or three rounds have run
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
read_stage grt
set ::clock_tree_built 1
source flow/sdc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

source flow/antenna_rounds.tcl
antenna_rounds route

write_db $build/route.odb
