# Antenna repair on routed wires, after the detailed route of a stage: each round frees the filler for the diodes
# and routes again from the current wires, until no violation is left or three rounds have run. NAME names the
# reports: NAME_drc_ROUND.rpt for each round and NAME_antennas.rpt for the last check.
proc antenna_rounds {name} {
  global build
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    incr round
    puts "antenna round $round"
    remove_fillers
    repair_antennas
    filler_placement $::env(ROUTE_FILL_CELLS)
    global_connect
    detailed_route -output_drc $build/reports/${name}_drc_$round.rpt -verbose 1
  }
  check_antennas -report_file $build/reports/${name}_antennas.rpt
}
