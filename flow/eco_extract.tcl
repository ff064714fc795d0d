# Fan-in cones of the ECO's registers, from the resynthesized netlist
# An endpoint is a register or clock gate that flow/eco_cones.tcl found changed, or a register that the base
# layout lacks. Each cone runs back from the endpoint's data pin through logic to registers and ports, which
# keep their names in the layout, and is written out cell by cell for the patch stage.
set build $::env(BUILD_DIR)
set kit $::env(KIT)

suppress_message STA 1212
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_SC_LEF) $::env(KIT_ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design glendive
set block [ord::get_db_block]

# Registers of both netlists by the name that synthesis gave them, up to its type suffix. Memory words come out as
# name[word][bit] in one synthesis and as one wide word in another, so two indices are read as one running index.
proc register_key {name widths} {
  set key [string map {/ . \\ ""} [lindex [split $name $] 0]]
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> stem word bit]} {
    set key "$stem\[[expr {$word * [dict get $widths $stem] + $bit}]\]"
  }
  return $key
}

proc memory_widths {names} {
  set widths [dict create]
  foreach name $names {
    set key [string map {/ . \\ ""} [lindex [split $name $] 0]]
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> stem word bit]} {
      if {![dict exists $widths $stem] || [dict get $widths $stem] <= $bit} {
        dict set widths $stem [expr {$bit + 1}]
      }
    }
  }
  return $widths
}

set base_names {}
set netlist [open $::env(BASE_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $line -> master name] && $master ni {module input output wire}} {
    lappend base_names $name
  }
}
close $netlist
set base_widths [memory_widths $base_names]
set base_registers [dict create]
foreach name $base_names {
  dict set base_registers [register_key $name $base_widths] $name
}
puts "eco_extract: [llength $base_names] instances in the base netlist"
set widths [memory_widths [lmap inst [$block getInsts] {$inst getName}]]

# Data pins: a register's D and a clock gate's enable
proc data_pin {inst} {
  foreach name {D ENA GATE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "eco_extract: [$inst getName] has no data pin"
}

# Endpoints
set changed {}
set list [open $build/eco_changed.txt]
foreach wire [split [string trim [read $list]] "\n"] {
  lappend changed $wire
}
close $list

set endpoints {}
set new_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set key [register_key [$inst getName] $widths]
  set output $key
  if {[string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} {
    set output "[join [lrange [split $key .] 0 end-1] .].gated_clk"
  }
  if {$output in $changed} {
    lappend endpoints $inst
  } elseif {![dict exists $base_registers $key]} {
    lappend endpoints $inst
    lappend new_registers $inst
  }
}
set found [expr {[llength $endpoints] - [llength $new_registers]}]
if {$found != [llength $changed]} {
  error "eco_extract: [llength $changed] changed registers and gates listed, $found found in the netlist"
}
puts "eco_extract: [llength $endpoints] endpoints, [llength $new_registers] of them new registers"

# Cones, back from each endpoint's data pin and, for a new register, from every other input but the clock
set cone [dict create]
set boundary [dict create]
set stack {}
foreach inst $endpoints {
  if {$inst in $new_registers} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend stack [$iterm getNet]
      }
    }
  } else {
    lappend stack [[data_pin $inst] getNet]
  }
}
set seen [dict create]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "eco_extract: net [$net getName] has no driver"
    }
    dict set boundary [$net getName] [list port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    if {$inst in $new_registers} {
      dict set boundary [$net getName] [list new [$inst getName] [[$driver getMTerm] getName]]
    } else {
      dict set boundary [$net getName] [list register [register_key [$inst getName] $widths] [[$driver getMTerm] getName]]
    }
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
}
puts "eco_extract: [dict size $cone] cone cells, [dict size $boundary] boundary nets"

# The cone file: boundary nets, cells with their connections, endpoints with the net of each pin to patch
set out [open $build/eco_cones.txt w]
dict for {name source} $boundary {
  puts $out [list boundary $name {*}$source]
}
dict for {name inst} $cone {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  puts $out [list cell $name [[$inst getMaster] getName] $pins]
}
foreach inst $endpoints {
  if {$inst in $new_registers} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    set clock [[$inst findITerm CLK] getNet]
    set source [lindex [lmap iterm [$clock getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
    if {$source eq ""} {
      set source [[lindex [$clock getBTerms] 0] getName]
    }
    puts $out [list new [$inst getName] [[$inst getMaster] getName] $pins $source]
  } else {
    set iterm [data_pin $inst]
    puts $out [list patch [register_key [$inst getName] $widths] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  }
}
close $out
