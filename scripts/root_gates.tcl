# Root clock gates of a glendive database: place, and the count and centre of the registers below each
# Run from the project root: LAYOUT=build/asap7/cts.odb openroad -no_init -exit scripts/root_gates.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Registers below a net, through buffers and inverters but not through further gates
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match *lgcp* $master] || [string match ICG* $master]} {
      lappend found $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [sinks_below [$out getNet]]]
        }
      }
    }
  }
  return $found
}

puts [format "%-22s %9s %9s %6s %9s %9s %9s" gate x_um y_um sinks centre_x centre_y distance]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_cg_\w+/u_icg$} [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set sinks [sinks_below [$output getNet]]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [$inst getLocation] gate_x gate_y
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set distance [expr {(abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / $dbu}]
  puts [format "%-22s %9.1f %9.1f %6d %9.1f %9.1f %9.1f" [$inst getName] [expr {double($gate_x) / $dbu}] \
    [expr {double($gate_y) / $dbu}] [llength $sinks] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $distance]
  incr count
}
if {$count == 0} {
  puts "no root gate found"
  exit 1
}
puts [format "die %.1f x %.1f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
