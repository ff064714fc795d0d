# Functional ECO, netlist step: the new cones go into the base layout's final database and the dead gates go out
# New cells are left unplaced for the placement step. Nets whose pins change are listed, so that the placement
# step can take their wires off inside the incremental global route.
source flow/load.tcl
read_db $::env(BASE_DIR)/final.odb
source $::env(KIT_PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Pins of every signal net, to find the nets that the patch touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] \
      {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
set before [net_pins $block]

# Layout registers by the key that eco_extract.tcl gives the netlist's
proc register_key {name widths} {
  set key [string map {/ . \\ ""} [lindex [split $name $] 0]]
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> stem word bit]} {
    set key "$stem\[[expr {$word * [dict get $widths $stem] + $bit}]\]"
  }
  return $key
}

set widths [dict create]
foreach inst [$block getInsts] {
  set key [string map {/ . \\ ""} [lindex [split [$inst getName] $] 0]]
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> stem word bit]} {
    if {![dict exists $widths $stem] || [dict get $widths $stem] <= $bit} {
      dict set widths $stem [expr {$bit + 1}]
    }
  }
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [register_key [$inst getName] $widths] $inst
  }
}

# Scan twins of the netlist's flops
set twins [dict create]
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $name"
  }
  return $master
}

# An input port's net in the layout is the one behind its input buffer (and any hold buffer before that), so that
# the port keeps its load
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
      break
    }
    set net [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  }
  return $net
}

# Read the cones
set cells {}
set news {}
set patches {}
set boundary [dict create]
set file [open $::env(BUILD_DIR)/eco_cones.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    boundary {dict set boundary [lindex $line 1] [lrange $line 2 end]}
    cell {lappend cells [lrange $line 1 end]}
    new {lappend news [lrange $line 1 end]}
    patch {lappend patches [lrange $line 1 end]}
  }
}
close $file
puts "eco_patch: [llength $cells] cone cells, [llength $news] new registers, [llength $patches] data pins to patch"

# Nets of the patch: boundary nets map onto the layout's, the rest are new
set nets [dict create]
dict for {name source} $boundary {
  lassign $source kind owner pin
  if {$kind eq "port"} {
    dict set nets $name [port_net $block $owner]
  } elseif {$kind eq "register"} {
    if {![dict exists $registers $owner]} {
      error "eco_patch: boundary register $owner is not in the layout"
    }
    set iterm [[dict get $registers $owner] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_patch: boundary pin $owner/$pin has no net in the layout"
    }
    dict set nets $name [$iterm getNet]
  }
}

set net_count 0
proc patch_net {name} {
  global nets block net_count
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block "eco_net_$net_count"]
    incr net_count
  }
  return [dict get $nets $name]
}

# New cells and registers
set added {}
set cell_count 0
foreach cell $cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [master $master_name] "eco_cell_$cell_count"]
  incr cell_count
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
}

set new_registers {}
foreach entry $news {
  lassign $entry name master_name pins clock
  if {[dict exists $twins $master_name]} {
    set master_name [dict get $twins $master_name]
  }
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach {pin net} $pins {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [patch_net $net]
    }
  }
  lappend added $inst
  lappend new_registers $inst
}

# Patched data pins: the old cone's net lets go
set patched {}
set released {}
foreach entry $patches {
  lassign $entry key pin net
  if {![dict exists $registers $key]} {
    error "eco_patch: register $key is not in the layout"
  }
  set iterm [[dict get $registers $key] findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net]
  lappend patched [[dict get $registers $key] getName]
}

# Dead gates: logic whose outputs drive nothing, back from the released nets until none is left
set keep [dict create]
foreach inst $added {
  dict set keep [$inst getName] 1
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set removed {}
set work [lmap net $released {driver $net}]
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  if {$name eq "" || [dict exists $keep $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set loads 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    } else {
      lappend inputs $net
    }
  }
  if {$loads > 0} {
    continue
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lappend work [driver $net]
  }
}

# Nets left with no pins go too
set dead_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}

# Lists for the placement step and the run record
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
set out [open $::env(BUILD_DIR)/eco_touched_nets.txt w]
puts $out [join $touched "\n"]
close $out
set out [open $::env(BUILD_DIR)/eco_removed_cells.txt w]
puts $out [join $removed "\n"]
close $out
set out [open $::env(BUILD_DIR)/eco_added_cells.txt w]
foreach inst $added {
  puts $out [list [$inst getName] [[$inst getMaster] getName]]
}
close $out
set out [open $::env(BUILD_DIR)/eco_patched.txt w]
puts $out [join $patched "\n"]
close $out
set out [open $::env(BUILD_DIR)/eco_new_registers.txt w]
foreach entry $news {
  puts $out [list [lindex $entry 0] [lindex $entry 3]]
}
close $out

puts "eco_patch: [llength $added] cells added ([llength $new_registers] registers), [llength $removed] removed,\
  [llength $patched] data pins patched, $net_count nets added, $dead_nets removed, [llength $touched] existing nets touched"
write_db $::env(BUILD_DIR)/eco_patch.odb
