# ECO on the routed database: threshold-voltage recovery, timed on extracted parasitics
# Setup sizing (ECO_SETUP_MARGIN, empty for none) and the slew and hold repair (ECO_REPAIR) time both corners
if {$::env(ECO_SETUP_MARGIN) ne "" || $::env(ECO_REPAIR)} {
  set corners {slow fast}
}
source flow/load.tcl
read_stage route
set ::clock_tree_built 1
source flow/sdc.tcl
set_propagated_clock [all_clocks]
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  source flow/eco_size.tcl
} elseif {$::env(ECO_REPAIR)} {
  foreach corner $corners {
    read_spef -corner $corner $build/route.spef
  }
} else {
  read_spef $build/route.spef
}

set file $build/reports/eco_timing.txt
report_worst_slack -max -digits 3 > $file
report_tns -digits 3 >> $file

# SLVT cells go back to LVT, those with the most slack first, until the SLVT share is under target.
# The flavours share one footprint and pin layout, so a swap needs no new wires. Cells on clock nets
# stay as they are, to keep the tree's balance.
# IHP's library has one flavour, so there the target is empty and nothing is swapped.
set block [ord::get_db_block]
if {$::env(SLVT_TARGET) ne ""} {
  set db [ord::get_db]
  set margin $::env(VT_SWAP_MARGIN)
  set candidates {}
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set outputs {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} {
      continue
    }
    incr slvt
    set lvt [$db findMaster ${stem}L]
    if {$clocked || [llength $outputs] == 0 || $lvt eq "NULL"} {
      continue
    }
    set slack 1e30
    foreach iterm $outputs {
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend candidates [list $slack $inst $master $lvt]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set excess [expr {$slvt - int(floor($::env(SLVT_TARGET) / 100.0 * $cells))}]
  puts "SLVT cells $slvt of $cells, $excess over target, [llength $candidates] that may swap"

  # Swaps go in batches, each kept only if the worst slack stays above the margin
  set swapped 0
  set batch_size 250
  set index 0
  while {$swapped < $excess && $index < [llength $candidates]} {
    set batch [lrange $candidates $index [expr {$index + $batch_size - 1}]]
    incr index $batch_size
    if {[lindex $batch 0 0] < $margin} {
      break
    }
    foreach candidate $batch {
      lassign $candidate slack inst slvt_master lvt_master
      $inst swapMaster $lvt_master
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst < $margin} {
      foreach candidate $batch {
        lassign $candidate slack inst slvt_master lvt_master
        $inst swapMaster $slvt_master
      }
      set batch_size [expr {$batch_size / 2}]
      incr index [expr {-[llength $batch]}]
      if {$batch_size < 10} {
        break
      }
      continue
    }
    incr swapped [llength $batch]
    puts "swapped $swapped, worst slack $worst"
  }
  puts "SLVT cells swapped to LVT: $swapped"
}

# The incremental route can stop on a pin that it finds no access to (DRT-1231), on a net that the ECO did not
# touch. That net's wires are removed and the route runs again, at most three times.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {tee -variable ::eco_route_log [list detailed_route -output_drc $report -verbose 1]} message]} {
      return
    }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $::eco_route_log -> pin]} {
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
}

# Pins and places of each routed signal net, to find the nets that an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] \
      {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
  }
  return $pins
}

# A register that the tree builder left on a trunk net, among the buffers that it drives, sees the slew at the far
# end of that trunk. It moves to the nearest of those buffers' nets, one buffer deeper, where its arrival is that of
# the registers around it.
proc move_trunk_sinks {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match clkload* [$inst getName]]} {
        continue
      }
      if {[string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[[$inst getMaster] isSequential] &&
                ![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $buffers] == 0} {
      continue
    }
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $buffer
          set best $distance
        }
      }
      foreach buffer_iterm [$nearest getITerms] {
        if {[$buffer_iterm isOutputSignal]} {
          set leaf [$buffer_iterm getNet]
        }
      }
      $iterm disconnect
      $iterm connect $leaf
      puts "trunk sink [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]"
    }
  }
}

# The reset synchronizer's delay chain, where RESET_DELAY_STAGE puts it here, and the slew and hold repair
# (ECO_REPAIR) are routed incrementally. Every net whose pins changed or moved loses its wires first.
source flow/reset_delay.tcl
set reset_delay [expr {$::env(RESET_DELAY_CHAIN) ne "" && $::env(RESET_DELAY_STAGE) eq "eco"}]
if {$reset_delay || $::env(ECO_REPAIR)} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  if {$reset_delay} {
    insert_reset_delay eco_reset_delay
  }
  if {$::env(ECO_TRUNK_SINKS)} {
    move_trunk_sinks
  }
  if {$::env(ECO_REPAIR)} {
    # Shift mode times hold from rst_n through the reset synchronizer's bypass, which the flow's constraints cut
    unset_path_exceptions -hold -from [get_ports rst_n]
    port_budget input clk 0.40 [get_ports rst_n]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
      odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
      incr touched
    }
  }
  puts "eco: $touched routed nets lost their wires to be routed again"
  global_route -end_incremental
  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  set_thread_count $::env(ROUTE_THREADS)
  eco_detailed_route $build/reports/eco_drc.rpt
}

report_worst_slack -max -digits 3 >> $file
report_tns -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file

write_db $build/eco.odb
