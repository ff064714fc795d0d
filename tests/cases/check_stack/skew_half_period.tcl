# Bad case: the chip's tree leaves half a compute period between neighbours, so every chain bit must miss hold
set_clock_uncertainty -hold [expr {$clk_period / 2}] [get_clocks clk]
