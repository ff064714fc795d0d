# Registers and clock gates whose next state the ECO patch changes, for yosys -c
# Release 1.1's RTL and the patched copy are compared point by point at the word level: a point that differs is a
# wire whose function changed, and the registers and clock gates that it reaches through logic alone are the ones
# whose cones the ECO replaces. Registers that exist only in the patched RTL are found by the patch stage itself.
set build $::env(BUILD_DIR)
set kit $::env(KIT)

proc read_design {name files} {
  yosys design -reset
  foreach lib $::env(KIT_SLOW_LIBS) {
    yosys read_liberty -lib $lib
  }
  yosys read_slang --top glendive {*}$files
  yosys hierarchy -top glendive
  yosys proc
  yosys memory
  yosys flatten
  yosys async2sync
  yosys simplemap
  yosys opt_clean
  yosys splitnets
  yosys rename glendive $name
  yosys design -stash $name
}

read_design base $::env(BASE_RTL_FILES)
read_design patched $::env(RTL_FILES)

# Points that differ, as single-bit wires of the patched design
yosys design -reset
yosys design -copy-from base -as base base
yosys design -copy-from patched -as patched patched
yosys equiv_make base patched equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys tee -o $build/eco_points.log equiv_status
set points {}
set log [open $build/eco_points.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {Unproven \$equiv \S+ \\(\S+?)_gold( \[\d+\])?} $line -> wire bit]} {
    if {$bit ne ""} {
      append wire "\[[string trim $bit { []}]\]"
    }
    lappend points $wire
  }
}
close $log
if {[llength $points] == 0} {
  error "eco_cones: no changed point found between the base and the patched RTL"
}
puts "eco_cones: [llength $points] changed points"

# Registers and gates that the changed points reach through logic alone, named by their output wire
yosys design -load patched
set selection [lmap point $points {string cat "w:" [string map {\[ ? \] ?} $point]}]
yosys select -set changed {*}$selection {*}[lrepeat [expr {[llength $points] - 1}] %u] \
  %coe* %co1 t:\$_*DFF* t:*lgcp* t:ICG* %u %u %i
yosys tee -q -o $build/eco_changed.raw select -list @changed %co1:+\[Q,GCLK\] w:* %i
set out [open $build/eco_changed.txt w]
set count 0
set raw [open $build/eco_changed.raw]
foreach line [lsort [split [string trim [read $raw]] "\n"]] {
  regsub {^patched/} $line {} wire
  puts $out $wire
  incr count
}
close $raw
close $out
puts "eco_cones: $count changed registers and gates"
if {$count == 0} {
  error "eco_cones: the changed points reach no register"
}
