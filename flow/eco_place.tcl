# Functional ECO, placement step: the new cells are placed around the base layout's cells, which stay where they
# are, the new registers join their clock gate's tree and a scan chain, and the new logic is repaired
set corners {slow fast}
source flow/load.tcl
read_stage eco_patch
source flow/repair_setup.tcl
set ::clock_tree_built 1
source flow/sdc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set block [ord::get_db_block]

proc read_list {name} {
  set handle [open $::env(BUILD_DIR)/$name]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

# Cells of the patch, and the base layout's cells held in place with their status kept to restore
set added [dict create]
foreach line [read_list eco_added_cells.txt] {
  dict set added [lindex $line 0] 1
}
proc hold_base {} {
  global block base_status
  dict for {name status} $base_status {
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      [$block findInst $name] setPlacementStatus LOCKED
    }
  }
}
proc release_base {} {
  global block base_status
  dict for {name status} $base_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Pins of every routed signal net, to find the nets that this step changes as well
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] \
      {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
set before [net_pins $block]
set patch_touched [dict create]
foreach name [read_list eco_touched_nets.txt] {
  dict set patch_touched $name 1
}

remove_fillers
set base_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
  }
}
# First places: each new cell at the mean of the placed cells on its nets, over a few passes so that the
# middle of a cone follows its ends. Nets of more than 32 pins only pull through their driver.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spot [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  set next [dict create]
  dict for {name -} $added {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 32} {
        set pins [lmap pin $pins {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      }
      foreach pin $pins {
        set other [$pin getInst]
        set other_name [$other getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $added $other_name]} {
          if {[dict exists $spot $other_name]} {
            lassign [dict get $spot $other_name] x y
          } else {
            continue
          }
        } else {
          lassign [centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set spot $next
}
# The centroids only start the placer: with the base layout's cells held, it spreads the new cells over the free
# sites around them to the density below, and the legalizer then gives each a site
set unplaced 0
dict for {name -} $added {
  set inst [$block findInst $name]
  if {![dict exists $spot $name]} {
    incr unplaced
    continue
  }
  lassign [dict get $spot $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
  error "eco_place: $unplaced new cells have no placed neighbour"
}

hold_base
global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
detailed_placement
release_base
check_placement -verbose

# Clock pins: a new register takes the leaf net of the nearest register under the same clock gate or port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set sinks [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict lappend sinks [clock_source $clock] $inst
}

# The nearest register whose net on PIN can take one more load (ECO_LEAF_FANOUT, empty for no bound: IHP's Liberty
# allows eight loads on a pin). The clock leaf comes from a register under the same clock gate, the scan enable from
# any register.
proc loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
proc nearest {inst candidates pin} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || ($::env(ECO_LEAF_FANOUT) ne "" && [loads $net] >= $::env(ECO_LEAF_FANOUT))} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set scan_registers {}
dict for {source insts} $sinks {
  foreach inst $insts {
    if {[$inst findITerm $::env(SCAN_ENABLE_PIN)] ne "NULL"} {
      lappend scan_registers $inst
    }
  }
}
set new_registers {}
foreach line [read_list eco_new_registers.txt] {
  lassign $line name source
  set inst [$block findInst $name]
  if {![dict exists $sinks $source]} {
    error "eco_place: no register of the layout is clocked from $source"
  }
  set neighbour [nearest $inst [dict get $sinks $source] CLK]
  set enabled [nearest $inst $scan_registers $::env(SCAN_ENABLE_PIN)]
  if {$neighbour eq "" || $enabled eq ""} {
    error "eco_place: no clock leaf under $source or no scan enable net can take $name"
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect [[$enabled findITerm $::env(SCAN_ENABLE_PIN)] getNet]
  puts "eco_place: $name clocked as [$neighbour getName], enabled as [$enabled getName]"
  lappend new_registers [list $inst $neighbour]
}

# Scan: the new registers of one neighbour's chain go in after the nearest chain register, nearest first, and the
# chain map is written again with the new positions
set map [dict create]
set chains {}
set handle [open $::env(BASE_DIR)/scan_chains.txt]
set header {}
set chain ""
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[string match "chain *" $line]} {
    set chain [lindex [split $line " "] 1]
    lappend chains $line
    dict set map $chain {}
  } else {
    dict lappend map $chain [lindex [split $line " "] 1]
  }
}
close $handle

set inverting [expr {$::env(SCAN_OUT_PIN) eq "QN"}]
set inserted 0
foreach entry $new_registers {
  lassign $entry inst neighbour
  set best ""
  dict for {chain names} $map {
    set position [lsearch -exact $names [$neighbour getName]]
    if {$position >= 0} {
      set best [list $chain $position]
    }
  }
  if {$best eq ""} {
    error "eco_place: [$neighbour getName] is on no scan chain"
  }
  lassign $best chain position
  set names [dict get $map $chain]
  set previous [$block findInst [lindex $names $position]]

  # previous -> new -> the register that followed previous
  set scan_net [[$previous findITerm $::env(SCAN_OUT_PIN)] getNet]
  set follower ""
  foreach iterm [$scan_net getITerms] {
    if {[[$iterm getMTerm] getName] eq $::env(SCAN_IN_PIN)} {
      set follower $iterm
    }
  }
  [$inst findITerm $::env(SCAN_IN_PIN)] connect $scan_net
  set out_net [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
  if {$follower ne ""} {
    $follower disconnect
    $follower connect $out_net
  } else {
    foreach bterm [$scan_net getBTerms] {
      $bterm connect $out_net
    }
  }
  dict set map $chain [linsert $names [expr {$position + 1}] [$inst getName]]
  incr inserted
}
puts "eco_place: $inserted new registers stitched into scan chains"

set handle [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $handle [join $header "\n"]
foreach line $chains {
  lassign [split $line " "] - chain clock length scan_in scan_out
  set names [dict get $map $chain]
  puts $handle "chain $chain $clock [llength $names] $scan_in $scan_out [expr {$inverting * ([llength $names] % 2)}]"
  set position 0
  foreach name $names {
    puts $handle "$position $name [expr {$inverting * ($position % 2)}]"
    incr position
  }
}
close $handle

# Repair of the new logic only. Slew, capacitance and fanout are repaired on the nets that the ECO made or changed,
# with release 1.1's other nets marked do-not-touch, and a release 1.1 cell that the repair resized gets its own
# master back, since its place is held. Timing is then repaired with release 1.1's cells marked do-not-touch: a
# buffer in front of such a cell's pin is refused with RSZ-3006, which ends that repair, and is reported.
estimate_parasitics -placement
set file $::env(BUILD_DIR)/reports/eco_place_timing.txt
report_worst_slack -max -digits 3 > $file
report_worst_slack -min -digits 3 >> $file

set held_nets {}
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![dict exists $patch_touched $name]} {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set masters [dict create]
dict for {name -} $base_status {
  dict set masters $name [[[$block findInst $name] getMaster] getName]
}
repair_design -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
set restored 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "eco_place: $restored release 1.1 cells that the slew repair resized got their masters back"

dict for {name -} $base_status {
  [$block findInst $name] setDoNotTouch 1
}
foreach step [list [list repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose] \
    [list repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose]] {
  if {[catch {{*}$step} message]} {
    puts "eco_place: [lindex $step 0] [lindex $step 1] stopped: $message"
  }
}
dict for {name -} $base_status {
  [$block findInst $name] setDoNotTouch 0
}

# The patch's cells are now every cell that the base layout lacks, repair's included, and they take places beside
# the held base
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
hold_base
detailed_placement
release_base
check_placement -verbose

# Nets that the patch or this step changed lose their wires. The routing step gives them guides for their new pins,
# together with the nets that the patch made.
set touched 0
set changed [dict keys $patch_touched]
dict for {name pins} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco_place: $touched routed nets lost their wires"

estimate_parasitics -placement
report_worst_slack -max -digits 3 >> $file
report_tns -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
set endpoints [concat [read_list eco_patched.txt] [lmap line [read_list eco_new_registers.txt] {lindex $line 0}]]
report_checks -path_delay max -to [get_cells $endpoints] -group_path_count 5 -digits 3 >> $file
report_checks -path_delay min -to [get_cells $endpoints] -group_path_count 5 -digits 3 >> $file

set handle [open $::env(BUILD_DIR)/eco_place_cells.txt w]
dict for {name -} $added {
  puts $handle [list $name [[[$block findInst $name] getMaster] getName]]
}
close $handle
write_db $::env(BUILD_DIR)/eco_place.odb
