# Timing-driven global placement, then scan chains by location
source flow/load.tcl
read_stage 5_grid
source flow/sdc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# CI places without the timing-driven passes, which take most of the time at this size
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

source flow/fanout_tree.tcl

write_db $build/6_global_place.odb
