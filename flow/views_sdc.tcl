# Constraints of one sign-off mode, written out standalone for the chip
source flow/load.tcl
read_stage final
set ::clock_tree_built 1
source constraints/glendive_$::env(MODE).sdc
write_sdc -no_timestamp $build/views/glendive_$::env(MODE).sdc
