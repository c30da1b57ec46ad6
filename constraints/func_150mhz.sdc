# 150 MHZ GRADE, FUNCTIONAL MODE
# Read after func.sdc, with CORE_PERIOD at 6.666. The grade's limits ask for setup uncertainty of 3% of each
# period, 0.200 and 0.400 ns, below the 0.234 and 0.468 ns floor that func.sdc keeps for the 128 MHz parts.
# Everything else, port budgets included, follows the period in func.sdc.
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -setup 0.400 [get_clocks axi_aclk]
