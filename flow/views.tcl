# Hand-off views of one corner and mode: Liberty, and the SPEF with the functional mode and the LEF with the slow corner
set corners $::env(CORNER)
set mode $::env(MODE)
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
source flow/load.tcl
read_stage final
set views $build/views
source flow/views_constraints.tcl

# The extracted parasitics reach the timer only through a SPEF, which the functional mode writes
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $views/glendive_$corners.spef
}
read_spef $views/glendive_$corners.spef
if {$corners eq "slow" && $mode eq "func"} {
  file copy -force $views/glendive_$corners.spef $views/glendive.spef
  write_abstract_lef -bloat_occupied_layers $views/glendive.lef.new
}

write_timing_model -library_name glendive_${kit}_$corners$suffix $views/glendive_$corners$suffix.lib
source flow/views_model.tcl
