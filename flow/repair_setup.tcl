# Repair settings of this level, sourced after read_stage by the stages that repair

# Cells that the kit allows but that repair is not to use (REPAIR_DONT_USE, may be empty)
if {$::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}

# Wire estimates matched to sign-off's extraction (ESTIMATE_CAP_SCALE, pairs of corner role and factor, may be
# empty): the platform's per-layer values are scaled by the factor of each loaded corner, and vias take the
# technology LEF's resistance (ESTIMATE_VIA_RESISTANCE, in the Liberty resistance unit, empty for the platform's)
if {$::env(ESTIMATE_CAP_SCALE) ne ""} {
  set handle [open $::env(KIT_PLATFORM_DIR)/setRC.tcl]
  set platform_rc [read $handle]
  close $handle
  foreach {role factor} $::env(ESTIMATE_CAP_SCALE) {
    if {[lsearch -exact $corners $role] < 0} {
      continue
    }
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $role] : {}}]
    set count 0
    foreach {- layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$corner_args
      incr count
    }
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc - resistance capacitance]} {
      error "no signal wire values in the platform's setRC.tcl"
    }
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$corner_args
    if {$::env(ESTIMATE_VIA_RESISTANCE) ne ""} {
      foreach {- via} [regexp -all -inline -line {^set_layer_rc -via (Via\d) } $platform_rc] {
        set_layer_rc -via $via -resistance $::env(ESTIMATE_VIA_RESISTANCE) {*}$corner_args
        incr count
      }
    }
    puts "estimates for the $role corner: $count layer values scaled by $factor"
  }
}

# Setup repair by buffering can string single-fanout buffers in series on a path and leave them there
# (with REMOVE_BUFFER_CHAINS = 1 the clock-tree stage removes every rebuffer cell that drives or is driven by
# another alone; at global route such pairs were repeaters on routed wires, and removing them cost 0.14 to
# 0.3 ns, so that stage removes only chains of GRT_BUFFER_CHAIN_MIN cells or more)
proc buffer_chain_cells {{min_length 2}} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    # Driving a lone rebuffer cell
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0 &&
        [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend cells [$inst getName]
      continue
    }
    # Driven alone by a rebuffer cell
    set net [$input getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] == 1 && [llength $sinks] == 1 &&
        [string match *rebuffer* [[[lindex $drivers 0] getInst] getName]]} {
      lappend cells [$inst getName]
    }
  }
  if {$min_length <= 2} {
    return $cells
  }

  # Only chains of at least min_length cells, found by following each chain from its first cell
  array set member {}
  foreach name $cells {
    set member($name) 1
  }
  array set next {}
  array set has_previous {}
  foreach name $cells {
    set output [lindex [lmap iterm [[$block findInst $name] getITerms] \
      {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [[$output getNet] getITerms] \
      {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $loads] == 1 && [info exists member([lindex $loads 0])]} {
      set next($name) [lindex $loads 0]
      set has_previous([lindex $loads 0]) 1
    }
  }
  array set keep {}
  foreach name $cells {
    if {[info exists has_previous($name)]} {
      continue
    }
    set chain [list $name]
    while {[info exists next([lindex $chain end])]} {
      lappend chain $next([lindex $chain end])
    }
    if {[llength $chain] >= $min_length} {
      foreach cell $chain {
        set keep($cell) 1
      }
    }
  }
  return [lmap name $cells {expr {[info exists keep($name)] ? $name : [continue]}}]
}

proc remove_buffer_chains {{min_length 2}} {
  set names [buffer_chain_cells $min_length]
  puts "buffer chains: [llength $names] rebuffer cells in series, in chains of $min_length or more"
  # remove_buffers with no names would strip every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
