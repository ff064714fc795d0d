# Functional ECO, routing step: filler back in, then a detailed route of the nets without wires, antenna repair
# and a timing report on the router's estimates
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
read_stage eco_place
set ::clock_tree_built 1
source flow/sdc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Release 1.1's closure ECO left the clock nets with a non-default rule in one corner of the ASAP7 level too close to
# the rails, after its route rerouted them beside its buffers. The clock nets with a rule that its route report
# names lose their wires here, so that this route lays them again with their rule. IHP's report names none.
set handle [open $::env(BASE_DIR)/reports/eco_drc.rpt]
set report [read $handle]
close $handle
set relaid 0
foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr relaid
  }
}
puts "eco route: $relaid clock nets with a rule named in release 1.1's route report lost their wires"

# Nets without wires (the patch's own, and those whose pins the patch or the placement step changed) are made
# again inside an incremental global route, since it routes only the nets that are made while it is open. Left as
# they are, the new nets would have no guides and the changed ones the guides of their old pins.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set remade 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set name [$net getName]
  set fresh [odb::dbNet_create $block "${name}_remade"]
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  incr remade
}
global_route -end_incremental -congestion_report_file $build/reports/eco_route_congestion.rpt
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr missing
  }
}
puts "eco route: $remade nets made again for the global route, $missing still without guides"
if {$missing > 0} {
  error "eco route: $missing nets have no guides"
}

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# The route can stop on a pin that it finds no access to (DRT-1231), on a net that the patch did not touch. That
# net's wires are taken off and the route runs again, at most three times.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1]} message]} {
    break
  }
  if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error $message
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  puts "eco route: no access point on $pin, routing [$net getName] again"
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental
}

source flow/antenna_rounds.tcl
antenna_rounds eco_route

write_db $build/eco.odb
