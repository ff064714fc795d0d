# Global route, repair on its parasitics, antenna diodes and filler
set corners {slow fast}
source flow/load.tcl
read_stage cts
source flow/repair_setup.tcl
set ::clock_tree_built 1
source flow/sdc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# Lower layers are derated more, because the pins crowd them
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
set file $build/reports/grt_timing.txt
report_worst_slack -max -digits 3 > $file
report_tns -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file

# Slew and capacitance, then setup and hold, each followed by an incremental route of what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt

# Setup is repaired here with a margin for the difference between these parasitics and sign-off's
# extraction (GRT_REPAIR_SETUP = 0 leaves setup to the clock-tree stage and repairs only hold)
estimate_parasitics -global_routing
if {$::env(GRT_REPAIR_SETUP)} {
  repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    {*}$::env(REPAIR_SETUP_ARGS) -verbose

  # The repair can leave dozens of lone rebuffer cells in series within a few microns, which only add delay.
  # Those chains go, and the paths are repaired again without buffering.
  if {$::env(REMOVE_BUFFER_CHAINS) && [remove_buffer_chains $::env(GRT_BUFFER_CHAIN_MIN)] > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  }
} else {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt

# Diodes with a margin on the ratio, since detailed routes come out longer than global ones
repair_antennas -iterations 3 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Filler goes in after the diodes and ahead of the router, which leaves it clean
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect

write_db $build/grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $file
report_tns -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file

set stage grt
set parasitics -global_routing
source flow/report.tcl
