kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells; the wider column adds little logic

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, TopMetal2 is the top level's

# THE 4K DERIVATIVE
# 256 pair columns, for pictures up to 4,096 samples wide, in eight line stores of 512 words. It runs at the
# 150 MHz grade's clocks. At 30 frames a second a 3,840 x 2,160 picture needs a pair every 306 cycles at 150 MHz
# and a 4,096 x 2,160 picture every 287; at 128 MHz these would be 261 and 245 cycles, at or under the block's own
# bound of 256 cycles.

# CLOCKS
# clk at 6.666 ns and axi_aclk at twice that. Setup uncertainty is 3% of each clock's period, hold uncertainty 50 ps.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS
# Shares of the period of the clock that each delay names.

[[timing.port]]
name = ["pair_*", "entropy_*", "rst_n"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["intra_*", "vector_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["s_axi_*", "axi_aresetn"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# DRIVERS AND LOADS

[[timing.port]]
name = ["clk", "axi_aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
# Largest interval between two pair retirements in the sustained workload with no unit stall.

[[goal]]
figure = "bench_retire_cycles"
max = 256

# OUTLINE
# The derivative has an outline of its own, which the starting utilization of 52% gives once the 512-word macros
# and the synthesized netlist are known. No goal on the die area is set here.
