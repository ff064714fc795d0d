# Clock tree: root gates at the clock entry, a balanced subtree under each, then setup and hold repair

# Hold is repaired at the fast corner, so both corners are loaded here
set corners {slow fast}
source flow/load.tcl
read_stage place
source flow/repair_setup.tcl
source flow/sdc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root gates: the top level's clock gates fed straight from a clock port, stacked beside that port's pin.
# The bank gates hang on the port too, but they are leaf gates and stay beside their registers.
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[[$block getCoreArea] xMin] + int($::env(ROOT_GATE_OFFSET) * $dbu)}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]] ||
        [llength [split [$inst getName] /]] != 2} {
      continue
    }
    set step [[$inst getMaster] getHeight]
    set offset [expr {($row % 2 ? 1 : -1) * (($row + 1) / 2) * $step}]
    $inst setLocation $x [expr {$y + $offset}]
    puts "root gate [$inst getName] beside $port"
    incr row
  }
}
detailed_placement

# Clock wires are estimated on the layer the tree is routed on
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

clock_tree_synthesis {*}$::env(CTS_ARGS)
repair_clock_nets
if {$::env(EARLY_CLOCK_REGISTERS) ne ""} {
  source flow/early_clock.tcl
}

# Port budgets follow the built tree
set ::clock_tree_built 1
source flow/sdc.tcl
estimate_parasitics -placement

detailed_placement
repair_timing -setup -hold -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  {*}$::env(REPAIR_SETUP_ARGS) -verbose
if {$::env(REMOVE_BUFFER_CHAINS) && [remove_buffer_chains] > 0} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffering -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}
# The reset synchronizer's delay chain, where RESET_DELAY_STAGE puts it here, goes in ahead of global
# route, so that the antenna repair there sees its nets
source flow/reset_delay.tcl
if {$::env(RESET_DELAY_CHAIN) ne "" && $::env(RESET_DELAY_STAGE) eq "cts"} {
  insert_reset_delay reset_delay
}
detailed_placement
check_placement -verbose

write_db $build/cts.odb

# Tree figures
set file $build/reports/cts_clock.txt
report_clock_skew -setup -digits 3 > $file
report_clock_latency -digits 3 >> $file
report_worst_slack -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file

set stage cts
source flow/report.tcl
