include = "signoff/mbaff_context.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_aclk"]]   # axi_aclk is the core clock halved, rising with every other clk edge

[files]
synth = "build/mbaff_context/1_synth.v"
def = "build/mbaff_context/final.def"
gds = "build/mbaff_context/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_fanout = 8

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
