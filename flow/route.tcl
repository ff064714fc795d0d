# Detailed route, then antenna repair on the routed wires until none is left or three rounds have run
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
read_stage grt
set ::clock_tree_built 1
source flow/sdc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Each round frees the filler for the diodes and routes again from the current wires
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  puts "antenna round $round"
  remove_fillers
  repair_antennas
  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  detailed_route -output_drc $build/reports/route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $build/reports/route_antennas.rpt

write_db $build/route.odb
