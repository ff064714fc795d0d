# Bad case in shift mode: the chip's tree leaves half a shift period between neighbours, so every scan chain bit
# must miss hold
set_clock_uncertainty -hold [expr {$shift_period / 2}] [all_clocks]
