# Input checks of the timing model from the derated layout over input slew, and an early twin of the model for hold
# at the outputs

# The model writer sets the SDC's derates aside and counts the capture clock latency against every input
# check, even for a bound that ignores it, so the checks of the written file are replaced by the derated
# figures of the layout. Checks are not derated in a top, so these figures stay as they are there.
set liberty $views/glendive_$corners$suffix.lib
set early_liberty $views/glendive_$corners${suffix}_early.lib
set library glendive_${kit}_$corners$suffix

set input [open $liberty]
set lines [split [read -nonewline $input] \n]
close $input
if {[lindex $lines 0] ne "library ($library) \{"} {
  error "$liberty does not begin with library $library"
}

# Tables to change
# The writer puts related_pin and timing_type ahead of the tables of a timing group, and writes the
# checks as scalar tables and the clock-to-output delays as one row over the output load.
set edits {}
set stack {}
set unit ""
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^()"]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
    lappend stack [list $group $name]
    switch $group {
      pin {
        set pin $name
        set direction ""
      }
      timing {
        set related ""
        set type ""
      }
    }
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    if {![llength $stack]} {
      error "unbalanced group at line $number of $liberty"
    }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> key value]} {
    switch $key {
      time_unit {set unit $value}
      direction {set direction $value}
      related_pin {set related $value}
      timing_type {set type $value}
    }
  } elseif {[regexp {^\s*values\s*\("([^"]*)"\)\s*;\s*$} $line -> values]} {
    lassign [lindex $stack end] table template
    if {[lindex $stack end-1 0] ne "timing"} {
      error "table $table outside a timing group at line $number of $liberty"
    }
    switch -regexp -matchvar match -- "$direction $type $table" {
      {^input (setup|hold)_rising (rise|fall)_constraint$} {
        if {$template ne "scalar" || $related eq ""} {
          error "unexpected $table of $pin at line $number of $liberty"
        }
        lappend edits [list [expr {$number - 1}] input $pin $related [lindex $match 1] [lindex $match 2]]
      }
      {^output rising_edge cell_(rise|fall)$} {
        if {$related eq ""} {
          error "clock-to-output table of $pin without related_pin at line $number of $liberty"
        }
        lappend edits [list [expr {$number - 1}] output $pin $related {} [lindex $match 1]]
      }
      {^output rising_edge (rise|fall)_transition$} -
      {^input (min|max)_clock_tree_path cell_(rise|fall)$} {}
      default {
        error "unexpected table $table of $direction $pin ($type) at line $number of $liberty"
      }
    }
  } elseif {![regexp {^\s*\w+\s*\(.*\)\s*;\s*$} $line] && [string trim $line] ne ""} {
    error "unparsed line $number of $liberty: $line"
  }
}
if {[llength $stack]} {
  error "$liberty ends inside [lindex $stack end 0]"
}
if {![dict exists {1ns 1e-9 1ps 1e-12} $unit]} {
  error "unexpected time unit '$unit' in $liberty"
}
set seconds [dict get {1ns 1e-9 1ps 1e-12} $unit]

# Derated input checks
# A check is the inner path plus the register's margin less the capture latency, taken from the path end
# with the least slack, so the model's required time at the pin is the layout's. A bound that ignores
# clock latency counts from the launch edge in the layout and in a top alike, so its latency is left out.
proc input_check {port clock check edge} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
    -path_delay [dict get {setup max hold min} $check] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $check path from $port ($edge) to $clock in the layout"
  }
  set end [lindex $ends 0]
  if {[[$end target_clk_edge] transition] ni {rise ^}} {
    error "$port $check on $clock ends at a falling clock edge"
  }
  set inner [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
  set latency [$end target_clk_delay]
  if {[$end is_path_delay] && $check eq "setup"} {
    return [expr {$inner + [$end margin]}]
  } elseif {[$end is_check] && $check eq "setup"} {
    return [expr {$inner + [$end margin] - $latency}]
  } elseif {[$end is_check]} {
    return [expr {$latency + [$end margin] - $inner}]
  }
  error "unexpected $check path end from $port to $clock"
}

# Input checks over input slew
# The written checks hold for an ideal edge at the pin, and a chip's driver or its neighbour's output gives a slower
# one, which moves the path inside by tens of ps on IHP. Each check is measured at the slews of the kit's own
# delay tables, from an ideal edge up, and written as a table over the constrained pin's transition.
set input_slews [dict get {asap7 {0 5 10 20 40 80 160 320} ihp {0 18.6 96.6 174 329.4 640.8 1263 2507.4}} $kit]
set data_inputs [all_inputs -no_clocks]
set values {}
foreach slew $input_slews {
  set_input_transition [expr {$slew * 1e-12 / [sta::time_ui_sta 1]}] $data_inputs
  foreach edit $edits {
    lassign $edit index kind pin clock check edge
    if {$kind eq "input"} {
      dict lappend values $index [expr {[input_check $pin $clock $check $edge] / $seconds}]
    }
  }
}
set_input_transition 0 $data_inputs

# Early clock-to-output arrivals
# The written model holds the late arrival without derates and a top derates it, so the early twin is
# measured without derates as well. They are set aside here and put back afterwards.
proc output_arrival {port clock edge min_max} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $min_max \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $min_max path from $clock to $port ($edge) in the layout"
  }
  set path [[lindex $ends 0] path]
  if {![regexp {^\S+ \S+ \S+ (\S+) (\S)} [$path tag] -> launch mark] || $launch ne $clock || $mark ne "^"} {
    error "$port is not launched at a rising edge of $clock: [$path tag]"
  }
  return [[lindex $ends 0] data_arrival_time]
}

close [file tempfile sdc .sdc]
write_sdc -no_timestamp $sdc
set derates {}
set input [open $sdc]
foreach line [split [read $input] \n] {
  if {[string match "set_timing_derate *" $line]} {
    lappend derates $line
  }
}
close $input
file delete $sdc
unset_timing_derate

set shifts {}
foreach edit $edits {
  lassign $edit index kind pin clock check edge
  if {$kind eq "output"} {
    set early [output_arrival $pin $clock $edge min]
    set late [output_arrival $pin $clock $edge max]
    dict set shifts $index [expr {($early - $late) / $seconds}]
  }
}

foreach line $derates {
  eval $line
}

# Both libraries
proc write_values {line numbers {key values}} {
  regexp {^(\s*)} $line -> indent
  set text {}
  foreach value $numbers {
    lappend text [format %.5f $value]
  }
  return "${indent}$key\(\"[join $text ,]\"\);"
}

set slew_index {}
foreach slew $input_slews {
  lappend slew_index [expr {$slew * 1e-12 / $seconds}]
}
set template input_slew_[llength $input_slews]
set main {}
set twin {}
set index 0
foreach line $lines {
  regexp {values\s*\("([^"]*)"\)} $line -> numbers
  if {[regexp {^\s*cell\s*\(} $line]} {
    foreach text [list "  lu_table_template($template) \{" "    variable_1 : constrained_pin_transition;" \
        [write_values "    " $slew_index index_1] "  \}"] {
      lappend main $text
      lappend twin $text
    }
  }
  if {[dict exists $values [expr {$index + 1}]]} {
    if {![regsub {\(\s*scalar\s*\)} $line "($template)" line]} {
      error "no scalar table ahead of line [expr {$index + 2}] of $liberty"
    }
  }
  if {[dict exists $values $index]} {
    foreach target {main twin} {
      lappend $target [write_values $line $slew_index index_1]
    }
    set line [write_values $line [dict get $values $index]]
  }
  lappend main $line
  if {[dict exists $shifts $index]} {
    set shifted {}
    foreach value [split $numbers ,] {
      lappend shifted [expr {$value + [dict get $shifts $index]}]
    }
    set line [write_values $line $shifted]
  }
  lappend twin $line
  incr index
}
lset twin 0 "library (${library}_early) \{"

foreach {name text} [list $liberty $main $early_liberty $twin] {
  set output [open $name.new w]
  puts $output [join $text \n]
  close $output
  file rename -force $name.new $name
}
puts "views: [dict size $values] input checks from the derated layout over [llength $input_slews] slews in $liberty,\
  [dict size $shifts] early clock-to-output tables in $early_liberty without [llength $derates] derates"
