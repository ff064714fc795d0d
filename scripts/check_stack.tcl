# Flat timing of two abutted glendive instances at one corner and mode: through the north-south chain in the
# functional mode, through the scan chains in shift mode, each chain's scan_out of the upper instance driving the
# same chain's scan_in of the lower one. VIEW puts the Liberty view in place of the upper or the lower instance.

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set title "check_stack $::env(KIT) $::env(CORNER) $mode[expr {$view eq "" ? "" : ", view $view"}]"

proc fail {message} {
  puts "$::title: FAIL, $message"
  exit 1
}

if {[catch {
  set kit $::env(KIT)
  set corner $::env(CORNER)
  if {$mode ni {func shift}} {
    error "unknown mode $mode"
  }
  if {$view ni {"" north south}} {
    error "unknown view position $view"
  }
  set work $::env(WORK)
  set files [list $::env(NETLIST) $::env(SPEF) {*}$::env(LIBS)]
  if {$view ne ""} {
    lappend files $::env(VIEW_LIB) $::env(VIEW_EARLY_LIB)
  }
  if {[info exists ::env(SEAM_SPEF)] && $::env(SEAM_SPEF) ne ""} {
    lappend files $::env(SEAM_SPEF)
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "missing file $file"
    }
  }

  # The view's cell and the netlist's module must differ in name, so the netlist may come renamed
  set layout_module [expr {[info exists ::env(MODULE)] ? $::env(MODULE) : "glendive"}]
  if {$view ne "" && $layout_module eq "glendive"} {
    error "the netlist's module shares the view's cell name glendive"
  }

  # Column of two
  # The lower instance abuts the upper one pin to pin, so the chain nets of the top have no wire of their own.
  # The scan chains join only in shift mode, so that the functional figures keep the loads they were judged with.
  set chain {frm rpt_valid rpt_first {rpt_pos 3} {rpt_data 31}}
  if {$mode eq "shift"} {
    lappend chain {scan 7}
  }
  set wires {}
  set north {}
  set south {}
  foreach entry $chain {
    lassign $entry name high
    set port [string map {rpt_ rpt_%_} $name]
    if {$name eq "frm"} {
      set port frm_%
    } elseif {$name eq "scan"} {
      set port scan_%
    }
    lappend wires "  wire [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
    lappend north ".[string map {% out} $port]($name)"
    lappend south ".[string map {% in} $port]($name)"
  }
  set top [open $work/glendive_pair.v w]
  puts $top "module glendive_pair (clk, hclk, scan_en, test_mode);"
  puts $top "  input clk;\n  input hclk;\n  input scan_en;\n  input test_mode;"
  puts $top [join $wires \n]
  set flat {}
  foreach {instance chain_pins} [list u_north $north u_south $south] {
    if {[string match u_$view $instance]} {
      set cell glendive
    } else {
      set cell $layout_module
      lappend flat $instance
    }
    puts $top "  $cell $instance (.clk(clk), .hclk(hclk), .scan_en(scan_en), .test_mode(test_mode), [join $chain_pins {, }]);"
  }
  puts $top "endmodule"
  close $top

  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {$view ne ""} {
    read_liberty $::env(VIEW_LIB)
    read_liberty -min $::env(VIEW_EARLY_LIB)
  }
  read_verilog $::env(NETLIST)
  read_verilog $work/glendive_pair.v
  link_design glendive_pair
  # The ports that the pair leaves open have no net above them, so their SPEF port nodes are not found (1655)
  suppress_msg 1655
  foreach instance $flat {
    read_spef -path $instance $::env(SPEF)
  }

  # The timer takes the parasitics of a net that crosses an instance's boundary from the net of the top, so the
  # instances' own parts of the clock, test and chain nets count only when a SPEF of the top joins them
  if {[info exists ::env(SEAM_SPEF)] && $::env(SEAM_SPEF) ne ""} {
    read_spef $::env(SEAM_SPEF)
  }

  # Constraints of the pair
  # The numbers are the block's own, from the kit's constraint file.
  # Shift mode runs both clocks at the shift period with the test pins high, as the block's shift constraints do.
  source constraints/$kit.tcl
  if {$mode eq "shift"} {
    create_clock -name clk -period $shift_period [get_ports clk]
    create_clock -name hclk -period $shift_period [get_ports hclk]
    set_clock_uncertainty -setup $setup_uncertainty(shift) [all_clocks]
    set test_pins 1
  } else {
    create_clock -name clk -period $clk_period [get_ports clk]
    create_clock -name hclk -period $hclk_period [get_ports hclk]
    set_clock_uncertainty -setup $setup_uncertainty(clk) [get_clocks clk]
    set test_pins 0
  }
  set_clock_groups -asynchronous -group clk -group hclk
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set_propagated_clock [all_clocks]
  set_input_transition 0 [get_ports {clk hclk}]
  set_case_analysis $test_pins [get_ports test_mode]
  if {$mode eq "shift"} {
    # The timer passes no clock edge through an ASAP7 clock gate whose SE is held at 1, which would leave the
    # registers behind the gates untimed. Shift mode therefore holds high the scan enable of each scan flop and
    # leaves the clock gates' scan enable free, which passes the clock as a held gate does.
    set scan_flop [dict get {asap7 {SDF* SE} ihp {sg13g2_sdf* SCE}} $kit]
    set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ [lindex $scan_flop 0]" *] \
      -filter "name == [lindex $scan_flop 1]"]
    if {[llength $enables] == 0} {
      error "no scan enable pin of a scan flop found"
    }
    set_case_analysis 1 $enables
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # Both clock pins hang on one top port, so the slacks are the skew that the chip's tree may leave between
  # neighbours. STACK_EXTRA can add such a skew.
  if {[info exists ::env(STACK_EXTRA)] && $::env(STACK_EXTRA) ne ""} {
    source $::env(STACK_EXTRA)
  }
} message]} {
  fail "cannot run: $message"
}

# Worst path through each chain bit
# A net of the top spans the hierarchy and is no -through point for the timer, so the lower instance's pin is used.
# The pin of a view in the lower position ends the path.
if {$mode eq "shift"} {
  set through {u_south/scan_in*}
  set bits 8
} else {
  set through {u_south/frm_in u_south/rpt_in_*}
  set bits 39
}
set way [expr {$view eq "south" ? "-to" : "-through"}]
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# A bit that the view leaves untimed is kept as such for the comparison
set results {}
set untimed {}
if {[catch {
  set pins {}
  foreach pin [get_pins $through] {
    lappend pins [get_full_name $pin]
  }
  foreach pin [lsort -dictionary $pins] {
    foreach {check min_max} {setup max hold min} {
      set ends [find_timing_paths $way [get_pins $pin] -path_delay $min_max -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0 && $view ne ""} {
        lappend untimed [list [string range $pin 8 end] $check]
        continue
      } elseif {[llength $ends] == 0} {
        error "no $check path through $pin"
      }
      set end [lindex $ends 0]
      set path [$end path]
      set from [get_full_name [[[$path start_path] pin] instance]]
      set to [get_full_name [[$end vertex] pin]]
      if {[lindex [split $from /] 0] ne "u_north" || [lindex [split $to /] 0] ne "u_south"} {
        error "the $check path through $pin runs from $from to $to, not from u_north to u_south"
      }
      lappend results [list [string range $pin 8 end] $check [$end slack] $from $to [$end data_arrival_time] \
        [$end data_required_time]]
    }
  }
} message]} {
  fail "cannot run: $message"
}
if {[llength $results] + [llength $untimed] != 2 * $bits} {
  fail "cannot run: [llength $results] results for $bits chain bits"
}

# Table for a comparison of pairs, in ns
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set table [open $::env(TABLE) w]
  puts $table "pair $mode [expr {$view eq "" ? "flat" : $view}] $bits"
  foreach result $results {
    lassign $result pin check slack from to arrival required
    puts $table [format "%s %s %.5f %.5f %.5f" $pin $check {*}[lmap value [list $slack $arrival $required] {
      expr {$value * 1e9}
    }]]
  }
  foreach entry $untimed {
    puts $table "[join $entry] none"
  }
  puts $table end
  close $table
}

# Four worst of each check
puts [format "%-18s %-6s %9s  %s" pin check "slack ns" "from -> to"]
foreach check {setup hold} {
  foreach result [lrange [lsort -real -index 2 [lsearch -all -inline -index 1 $results $check]] 0 3] {
    lassign $result pin check slack from to
    puts [format "%-18s %-6s %9s  %s -> %s" $pin $check [ns $slack] $from $to]
  }
}

if {[llength $untimed]} {
  fail "[llength $untimed] chain checks untimed through the view, first [join [lindex $untimed 0]]"
}

# The worst setup slack is what the lower clock may lead by, and the worst hold slack what it may lag by
set worst(setup) [lindex [lsort -real -index 2 [lsearch -all -inline -index 1 $results setup]] 0]
set worst(hold) [lindex [lsort -real -index 2 [lsearch -all -inline -index 1 $results hold]] 0]
set summary "worst setup [ns [lindex $worst(setup) 2]] ns ([lindex $worst(setup) 0]),\
  worst hold [ns [lindex $worst(hold) 2]] ns ([lindex $worst(hold) 0])"
if {[lindex $worst(setup) 2] < 0 || [lindex $worst(hold) 2] < 0} {
  fail $summary
}
puts "$title: PASS, $bits chain bits, $summary"
exit 0
