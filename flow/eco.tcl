# ECO on the routed database: threshold-voltage recovery, timed on extracted parasitics
# Setup sizing (ECO_SETUP_MARGIN, empty for none) times both corners
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  set corners {slow fast}
}
source flow/load.tcl
read_stage route
set ::clock_tree_built 1
source flow/sdc.tcl
set_propagated_clock [all_clocks]
if {$::env(ECO_SETUP_MARGIN) eq ""} {
  read_spef $build/route.spef
} else {
  source flow/eco_size.tcl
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

# The reset synchronizer's delay chain, where RESET_DELAY_STAGE puts it here, is routed incrementally
source flow/reset_delay.tcl
if {$::env(RESET_DELAY_CHAIN) ne "" && $::env(RESET_DELAY_STAGE) eq "eco"} {
  remove_fillers
  global_route -start_incremental
  set old_net [insert_reset_delay eco_reset_delay]
  detailed_placement
  odb::dbWire_destroy [$old_net getWire]
  global_route -end_incremental
  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}

report_worst_slack -max -digits 3 >> $file
report_tns -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file

write_db $build/eco.odb
