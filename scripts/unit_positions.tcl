# Centre of each unit's cells and of the chain and report registers, as fractions of the die
# Run from the project root: LAYOUT=build/asap7/place.odb openroad -no_init -exit scripts/unit_positions.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {double([$die dx])}]
set height [expr {double([$die dy])}]

set groups {
  u_frame/in_* "chain input registers"
  u_frame/rpt_out_* "chain output registers"
  u_frame/report* "report register and tag"
  u_frame/* "frame control"
  u_pc/* "postcursor estimator"
  u_slicer/* "slicer"
  u_regs/* "register file"
}
puts [format "%-26s %6s %6s %6s" group cells x y]
foreach {pattern label} $groups {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
      incr count
    }
  }
  if {$count == 0} {
    puts "no cell matches $pattern"
    exit 1
  }
  puts [format "%-26s %6d %6.3f %6.3f" $label $count [expr {$sum_x / $count / $width}] [expr {$sum_y / $count / $height}]]
}
