# Signal pins by edge, in the port table's order
source flow/load.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc bus {name msb} {
  set bits {}
  for {set i $msb} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Track positions and pin shape of a layer
proc layer_tracks {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks {}
  foreach track [expr {$axis == "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend tracks [expr {double($track) / $dbu}]
  }
  return $tracks
}

proc nearest_track {tracks position} {
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set index [expr {max(1, min([llength $tracks] - 2, round(($position - $first) / $step)))}]
  return [lindex $tracks $index]
}

proc pin_length {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4.0 * $wire}]
  if {[$layer hasArea]} {
    set length [expr {max($length, [$layer getArea] / $wire)}]
  }
  return [list $wire [expr {ceil($length / 0.01) * 0.01}]]
}

# West and east pins spread evenly from one fraction of the height to another, top down
proc place_side {side ports from to} {
  global width height
  set layer $::env(PIN_LAYER_WEST_EAST)
  lassign [pin_length $layer] wire length
  set tracks [layer_tracks $layer y]
  set x [expr {$side == "west" ? $length / 2.0 : $width - $length / 2.0}]
  set count [llength $ports]
  set step [expr {($from - $to) * $height / $count}]
  set index 0
  foreach port $ports {
    set y [nearest_track $tracks [expr {$from * $height - ($index + 0.5) * $step}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $length $wire]
    incr index
  }
}

# West edge: branch 0 above the clock and AHB-Lite entry, branch 1 below it
set branch0 [concat rx_valid [bus rx0_i 9] [bus rx0_q 9]]
set branch1 [concat [bus rx1_i 9] [bus rx1_q 9]]
set entry [concat [bus hwdata 31] [bus haddr 11] [bus htrans 1] [bus hsize 2] hwrite hsel hready hresetn \
  hclk clk rst_n test_mode scan_en [bus scan_in 7] [bus scan_out 7] hreadyout hresp [bus hrdata 31]]
place_side west $branch0 0.97 0.68
place_side west $entry 0.65 0.35
place_side west $branch1 0.32 0.03

# East edge: combined output around the centre line
set output [concat sym_valid [bus sym_i 11] [bus sym_q 11] [bus sym_dec_i 5] [bus sym_dec_q 5]]
place_side east $output 0.70 0.30

# North and south: chain pins in pairs at exactly the same x, centred on 0.8 of the width.
# Frame control's own-word multiplexer joins the chain between these pins and reads the report register,
# which the postcursor estimator loads. The estimator works from the slicer near the east output, in the
# east quarter (x 0.7 to 0.95), and the register file west of it reads the report too, so the pins take that
# quarter's western half.
set chain_in [concat frm_in rpt_in_valid rpt_in_first [bus rpt_in_pos 3] [bus rpt_in_data 31]]
set layer $::env(PIN_LAYER_NORTH_SOUTH)
lassign [pin_length $layer] wire length
set tracks [layer_tracks $layer x]
set pitch $::env(CHAIN_PIN_PITCH)
set count [llength $chain_in]
set index 0
foreach port_in $chain_in {
  regsub {_in} $port_in {_out} port_out
  set x [nearest_track $tracks [expr {0.8 * $width + ($index - ($count - 1) / 2.0) * $pitch}]]
  place_pin -pin_name $port_in -layer $layer -location [list $x [expr {$height - $length / 2.0}]] \
    -pin_size [list $wire $length]
  place_pin -pin_name $port_out -layer $layer -location [list $x [expr {$length / 2.0}]] \
    -pin_size [list $wire $length]
  incr index
}

# Every port must have a pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] != "SIGNAL"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a pin: $missing"
}

write_db $build/3_pins.odb
