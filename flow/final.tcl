# Final database, DEF for the GDS, and the netlist with and without supplies
source flow/load.tcl
read_stage eco

global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
