# Slow-corner timing and area of the current stage
if {![info exists parasitics]} {
  set parasitics -placement
}
estimate_parasitics $parasitics
set file $build/reports/${stage}_timing.txt

report_worst_slack -max -digits 3 > $file
report_tns -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
foreach clock {clk hclk} {
  report_checks -path_delay max -path_group $clock -digits 3 >> $file
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $build/reports/${stage}_paths.txt

# The five worst endpoints in one line each, with their logic depth
set channel [open $build/reports/${stage}_worst.txt w]
puts $channel [format "%-9s %-6s %s" slack stages "startpoint -> endpoint"]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $channel [format "%-9.3f %-6d %s -> %s" [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $channel

# Where each unit landed, as fractions of the die, and the utilization
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
set channel [open $build/reports/${stage}_area.txt w]
puts $channel [format "cells        %d" [llength [$block getInsts]]]
puts $channel [format "cell area    %.1f um2" $cell_area]
puts $channel [format "utilization  %.1f%%" [expr {100.0 * $cell_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
close $channel
array unset unit_sum
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  lassign [$inst getLocation] x y
  lappend unit_sum($unit) [list $x $y]
}
set channel [open $build/reports/${stage}_units.txt w]
puts $channel [format "%-12s %7s %6s %6s %6s %6s %6s %6s" unit cells x_mean y_mean x_10 x_90 y_10 y_90]
foreach unit [lsort [array names unit_sum]] {
  if {[llength $unit_sum($unit)] < 20} {
    continue
  }
  set xs [lsort -integer [lmap point $unit_sum($unit) {lindex $point 0}]]
  set ys [lsort -integer [lmap point $unit_sum($unit) {lindex $point 1}]]
  set count [llength $xs]
  set fraction_x [lmap index [list 0.1 0.9] {expr {double([lindex $xs [expr {int($index * $count)}]]) / [$die xMax]}}]
  set fraction_y [lmap index [list 0.1 0.9] {expr {double([lindex $ys [expr {int($index * $count)}]]) / [$die yMax]}}]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double($count) / [$die xMax]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / double($count) / [$die yMax]}]
  puts $channel [format "%-12s %7d %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f" $unit $count $mean_x $mean_y \
    {*}$fraction_x {*}$fraction_y]
}
close $channel

# Threshold-voltage mix, by the kit's cell name suffix
array unset flavour
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_(L|R|SL)$} $name -> suffix]} {
    incr flavour($suffix)
  }
}
if {[array size flavour] > 0} {
  set total [tcl::mathop::+ {*}[lmap {suffix count} [array get flavour] {set count}]]
  set channel [open $build/reports/${stage}_vt.txt w]
  foreach suffix [lsort [array names flavour]] {
    puts $channel [format "%-4s %7d %5.1f%%" $suffix $flavour($suffix) [expr {100.0 * $flavour($suffix) / $total}]]
  }
  close $channel
}
