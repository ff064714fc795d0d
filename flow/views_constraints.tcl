# Constraints of one mode as the timing model is written and checked
# The SDC's driving cells are left out: a driving cell on a clock port counts into every arc of the model,
# and the chip that places the block gives its own drivers
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source constraints/glendive_$::env(MODE).sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition 0 [get_ports {clk hclk}]

# Scan shift on ASAP7
# The timer passes no clock edge through an ASAP7 clock gate whose SE is held at 1, which left chains 0 to 6 with no
# arc in the shift views. The scan enable of each scan flop is held high in place of the port, so the gates pass
# the clock, and the port is cut since the tester holds it. A top without scan flops keeps the port's value.
if {$::env(MODE) eq "shift" && $kit eq "asap7"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == SE"]
  if {[llength $scan_enables]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    set_false_path -from [get_ports scan_en]
  }
}
