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
