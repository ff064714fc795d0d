# Hand-off views of one corner: Liberty, and the LEF and SPEF with the slow corner
set corners $::env(CORNER)
source flow/load.tcl
read_stage final
set views $build/views
set ::clock_tree_built 1
# The timing model is written without the SDC's driving cells: a driving cell on a clock port counts
# into every arc of the model, and the chip that places the block gives its own drivers
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source constraints/glendive_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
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
source flow/views_model.tcl
