# Power grid: rails Metal1, straps Metal5 and TopMetal1 with the block pins, TopMetal2 left free
source flow/load.tcl
read_stage 4_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# Metal5 runs parallel to the rails on this kit, so it joins the grid only through TopMetal1. In the rails'
# grid pdngen expects the rails to reach Metal5 and stops with PDN-0179, so the straps are a grid of their own.
# Each strap is centred on a rail of its own net (VSS on the second rail of every ten, VDD five rails further
# on), which keeps it clear of the other net's via stacks.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set strap_width 2.0
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer Metal5 -width $strap_width -pitch [expr {10 * $row_height}] \
  -spacing [expr {5 * $row_height - $strap_width}] -offset [expr {2 * $row_height}] -starts_with GROUND
add_pdn_stripe -grid upper -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 12.0
add_pdn_connect -grid upper -layers {Metal5 TopMetal1}

pdngen

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $build/5_grid.odb
