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

  # IHP's extraction rules are nominal only. The slow and fast views take the capacitance 1.12 and 0.88 times,
  # the spread that sign-off timing applies to them, through the SPEF's capacitance unit.
  set cap_scale [dict get {asap7 {slow 1 typ 1 fast 1} ihp {slow 1.12 typ 1 fast 0.88}} $kit $corners]
  if {$cap_scale != 1} {
    set stream [open $views/glendive_$corners.spef]
    set text [read $stream]
    close $stream
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      error "no *C_UNIT 1 PF line in $views/glendive_$corners.spef"
    }
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $cap_scale PF" text
    set stream [open $views/glendive_$corners.spef w]
    puts -nonewline $stream $text
    close $stream
  }
}
read_spef $views/glendive_$corners.spef
if {$corners eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/glendive.lef.new
}

write_timing_model -library_name glendive_${kit}_$corners$suffix $views/glendive_$corners$suffix.lib
source flow/views_model.tcl
