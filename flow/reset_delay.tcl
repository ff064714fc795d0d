# Removal at the reset synchronizer in shift mode. There rst_n is timed from the clock's mean arrival, and the
# synchronizer hangs on a late leaf of the tree, so its reset pins get a chain of delay buffers
# (RESET_DELAY_CHAIN: cell and count), put in at the stage that RESET_DELAY_STAGE names. The flow's
# constraints leave rst_n's hold untimed, as the functional mode does, so no repair removes the chain.
# The buffers go beside the synchronizer's flops. Returns the net that fed the reset pins before.
proc insert_reset_delay {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(RESET_DELAY_CHAIN) buffer_cell count
  set loads {}
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {![string match u_rst_sync/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $::env(RESET_PIN)} {
        lappend loads [get_pins [$inst getName]/$::env(RESET_PIN)]
        lassign [$inst getLocation] px py
        set x [expr {$x + $px / double($dbu)}]
        set y [expr {$y + $py / double($dbu)}]
        set old_net [$iterm getNet]
      }
    }
  }
  if {[llength $loads] == 0} {
    error "no reset pin $::env(RESET_PIN) on u_rst_sync"
  }
  # insert_buffer takes its location in microns
  set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
  }
  puts "reset delay: $count $buffer_cell before [llength $loads] $::env(RESET_PIN) pins at $location um"
  return $old_net
}
