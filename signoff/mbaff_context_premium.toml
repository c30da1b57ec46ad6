include = "signoff/mbaff_context.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_aclk"]]   # axi_aclk is the core clock halved, rising with every other clk edge

[files]
synth = "build/mbaff_context/1_synth.v"
def = "build/mbaff_context_premium/final.def"
gds = "build/mbaff_context_premium/final.gds"

# MODES
# CORE_PERIOD moves both clocks, so axi_aclk runs at 15.0 ns and the AXI port delays follow it.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_fanout = 8

# PERIODS
# The locked clock entries bind first and hold 7.8 and 15.6 ns, so the premium periods are held here.

[[goal]]
figure = "period_clk_ns"
max = 7.5

[[goal]]
figure = "period_axi_aclk_ns"
max = 15.0

# FROZEN
# Pins, outline, clock tree and the TopMetal1 grid stay as routed in the base, and the logic may change only by
# sizes and buffers. No keep item holds the macros without holding every cell, so the ECO's own
# displacement script must show that they did not move.

[frozen]
start = "build/mbaff_context/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"   # u_mv0 to u_mv3, u_mvd64, u_intra64

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"   # u_mvd48

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"   # u_flags16

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched into 16 chains after global placement, while the RTL ties scan_out low."

# POWER

[power]
workload = "test=workload"
