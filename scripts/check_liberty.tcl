# Boundary timing of glendive at one corner, flat from its layout or through its Liberty model in a one-instance top
set side $::env(SIDE)
set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {$side eq "flat"} {
  read_db $::env(LAYOUT)
} else {
  read_liberty $::env(MODEL_LIB)
  read_liberty -min $::env(EARLY_LIB)
  read_lef $::env(TECH_LEF)
  read_lef $::env(MODEL_LEF)
  read_verilog $::env(TOP)
  link_design glendive_top
}

# Exceptions of the model top
# The crossing bounds of the SDC name registers inside the block, which the model top does not have and whose
# crossings the model's arcs already hold. Their lookup is made to return nothing and every exception that
# names nothing is dropped, so that an empty -from or -to can't widen into an exception on a whole clock.
set dropped 0
if {$side eq "model"} {
  foreach command {set_max_delay set_false_path} {
    rename $command sdc_$command
    proc $command {args} [string map [list @ $command] {
      foreach key {-from -to} {
        set at [lsearch -exact $args $key]
        if {$at >= 0 && [llength [lindex $args $at+1]] == 0} {
          incr ::dropped
          return
        }
      }
      # Not {*}: OpenSTA reads the command of every frame as a list to find the SDC's line
      eval [linsert $args 0 sdc_@]
    }]
  }

  proc model_registers_of {clock patterns} {
    return {}
  }
  proc replace_registers_of {command code result op} {
    if {[string match "proc registers_of *" $command]} {
      rename ::registers_of {}
      interp alias {} ::registers_of {} ::model_registers_of
    }
  }
  trace add execution proc leave replace_registers_of
}

# Constraints as the views read them
source flow/views_constraints.tcl

if {$side eq "model"} {
  trace remove execution proc leave replace_registers_of
  foreach command {set_max_delay set_false_path} {
    rename $command {}
    rename sdc_$command $command
  }
} else {
  read_spef $::env(SPEF)
}

# Weaker driver and heavier load than the SDC's
if {[info exists ::env(DRIVER)] && $::env(DRIVER) ne ""} {
  lassign $::env(DRIVER) cell pin
  set_driving_cell -lib_cell $cell -pin $pin [all_inputs -no_clocks]
}
if {[info exists ::env(LOAD_FACTOR)] && $::env(LOAD_FACTOR) ne ""} {
  set_load [expr {$::env(LOAD_FACTOR) * $port_load}] [all_outputs]
}

# Worst path from each input and to each output, setup and hold, in ns
# The arrival at an input and the required time at an output are the outside's part of the path, and are
# written so that the two sides can be given the same outside.
proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

set table [open $::env(TABLE) w]
puts $table "side $side"
puts $table "dropped $dropped"

# Signal ports other than the clocks; the supply ports of the layout have no timing
set clocks [get_ports {clk hclk}]
set ports {}
foreach object [get_ports *] {
  if {[get_property $object direction] in {input output} && $object ni $clocks} {
    lappend ports [list [get_full_name $object] $object]
  }
}
puts $table "ports [llength $ports]"

foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port object
  set direction [get_property $object direction]
  set way [dict get {input -from output -to} $direction]
  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths $way $object -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $table "$port $direction $check none"
      continue
    }
    set end [lindex $ends 0]
    set path [$end path]
    if {![regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock]} {
      error "unread tag at $port: [$path tag]"
    }
    if {$clock eq "unclocked"} {
      set clock -
    }
    if {$direction eq "input"} {
      # Hold slack is the arrival less the required time
      set arrival [[$path start_path] arrival]
      set required [expr {$check eq "setup" ? $arrival + [$end slack] : $arrival - [$end slack]}]
    } else {
      set arrival [$end data_arrival_time]
      set required [$end data_required_time]
    }
    puts $table "$port $direction $check $clock [ns [$end slack]] [ns $arrival] [ns $required]"
  }
}
puts $table end
close $table
