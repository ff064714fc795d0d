# Setup sizing on the routed database. The routed parasitics are read at both corners as sign-off scales them
# (ESTIMATE_CAP_SCALE), so the slack seen here is sign-off's. Gates on the paths under ECO_SETUP_MARGIN move to a
# larger size of the same function; a size is kept only if the path gains, the worst setup slack does not drop
# and the worst hold slack stays above HOLD_MARGIN or where it was.
foreach {role factor} $::env(ESTIMATE_CAP_SCALE) {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $build/route.spef > $build/eco_$role.spef
  if {[catch {exec grep -c "^\\*C_UNIT $factor PF\$" $build/eco_$role.spef}]} {
    error "no capacitance unit to scale in $build/route.spef"
  }
  read_spef -corner $role $build/eco_$role.spef
}

proc endpoint_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Larger sizes of a master's function, from the name's drive suffix
proc larger_sizes {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells ${stem}*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other] || $other <= $size} {
      continue
    }
    set blocked 0
    foreach pattern [concat $::env(KIT_DONT_USE_CELLS) $::env(REPAIR_DONT_USE)] {
      if {[string match $pattern $name]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend sizes [list $other $name]
    }
  }
  return [lmap entry [lsort -unique -integer -index 0 $sizes] {lindex $entry 1}]
}

set margin $::env(ECO_SETUP_MARGIN)
set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_floor [expr {min($hold_start, $::env(HOLD_MARGIN))}]
puts "eco sizing: setup [sta::time_sta_ui [sta::worst_slack_cmd max]], hold $hold_start at the start"

remove_fillers
global_route -start_incremental
set resized 0
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  # Path ends go stale once a cell changes, so each endpoint's path is found again before its gates are sized
  set endpoints [lmap end $ends {get_full_name [$end pin]}]
  set gained 0
  foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
    if {[sta::time_sta_ui [$end slack]] >= $margin} {
      continue
    }
    set gates {}
    # The path's pins run back from the endpoint through the launch register into the clock tree
    foreach pin [lrange [[$end path] pins] 1 end] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isSequential]} {
        break
      }
      if {[sta::pin_direction $pin] eq "output" && $inst ni $gates} {
        lappend gates $inst
      }
    }
    foreach inst $gates {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set best $master
      set best_slack [endpoint_slack $endpoint]
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      foreach size [larger_sizes $master] {
        if {[catch {replace_cell $name $size}]} {
          continue
        }
        set slack [endpoint_slack $endpoint]
        if {$slack > $best_slack + 0.001 &&
            [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $worst - 0.0001 &&
            [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor} {
          set best $size
          set best_slack $slack
        }
      }
      replace_cell $name $best
      if {$best ne $master} {
        puts "eco sizing: $name $master -> $best, $endpoint at [format %.3f $best_slack]"
        incr resized
        incr gained
      }
    }
  }
  puts "eco sizing: round $round, $gained resized, setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
  if {!$gained} {
    break
  }
}
puts "eco sizing: $resized gates resized, setup [sta::time_sta_ui [sta::worst_slack_cmd max]],\
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"

# Resized gates are legalized and their nets routed again, then antennas are checked as after routing
detailed_placement
global_route -end_incremental
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
source flow/antenna_rounds.tcl
antenna_rounds eco
