# Hand-off views of one corner: Liberty, and the LEF and SPEF with the slow corner
set corners $::env(CORNER)
source flow/load.tcl
read_stage final
set views $build/views
set ::clock_tree_built 1
source constraints/glendive_func.sdc
set_propagated_clock [all_clocks]

# The clock ports' driving cell would count into every arc of the model, so the clock edges are
# taken as ideal at the pins instead
set_input_transition 0 [get_ports {clk hclk}]

# The extracted parasitics reach the timer only through a SPEF
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $views/glendive_$corners.spef
read_spef $views/glendive_$corners.spef
if {$corners eq "slow"} {
  file copy -force $views/glendive_$corners.spef $views/glendive.spef
  write_abstract_lef -bloat_occupied_layers $views/glendive.lef.new
}

write_timing_model -library_name glendive_${kit}_$corners $views/glendive_$corners.lib
