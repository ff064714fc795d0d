# Hand-off views of one corner: Liberty, and the LEF and SPEF with the slow corner
set corners $::env(CORNER)
source flow/load.tcl
read_stage final
set views $build/views
source flow/views_constraints.tcl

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
