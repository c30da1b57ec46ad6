include = "signoff/mbaff_context_150mhz.limits.toml"
design = "build/mbaff_context_rev13/source/design.json"
related_clocks = [["clk", "axi_aclk"]]   # axi_aclk is the core clock halved, rising with every other clk edge

[vars]
layout = "build/mbaff_context_150mhz_rev13/final"

[files]
synth = "build/mbaff_context_150mhz_rev13/reference/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
# The grade's functional constraints are the base's at 6.666 ns, then its own setup uncertainty of 3%.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_150mhz.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_fanout = 8

# FROZEN
# Metal revision 1.3 of the grade is made from its routed layout in the metal layers alone: every cell, fill
# included, stays where it was, and ports, pins, outline, the clock tree and the TopMetal1 straps with their vias
# are unchanged. The grade's ports, pins and outline are the base's.

[frozen]
start = "build/mbaff_context_150mhz/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
workload = "test=workload +period_ns=6.666"   # the bench then runs axi_aclk at 13.332 ns too

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
    "pair_data[7]", "pair_data[15]", "pair_data[23]", "pair_data[28]", "pair_data[29]", "pair_data[30]",
    "pair_data[31]", "pair_data[32]", "pair_data[33]", "pair_data[34]", "pair_data[35]", "pair_data[36]",
    "pair_data[37]", "pair_data[38]", "pair_data[39]", "pair_data[40]", "pair_data[41]", "pair_data[42]",
    "pair_data[43]", "pair_data[44]", "pair_data[45]", "pair_data[46]", "pair_data[47]", "pair_data[48]",
    "pair_data[49]", "pair_data[50]", "pair_data[51]", "pair_data[52]", "pair_data[53]", "pair_data[54]",
    "pair_data[55]", "pair_data[56]", "pair_data[57]", "pair_data[58]", "pair_data[59]", "pair_data[60]",
    "pair_data[61]", "pair_data[62]", "pair_data[63]", "entropy_req_data[6]", "entropy_req_data[7]",
    "entropy_wb_data[57]", "entropy_wb_data[58]", "entropy_wb_data[59]", "entropy_wb_data[60]",
    "entropy_wb_data[61]", "entropy_wb_data[62]", "entropy_wb_data[63]", "entropy_wb_data[64]",
    "entropy_wb_data[65]", "entropy_wb_data[66]", "entropy_wb_data[67]", "entropy_wb_data[68]",
    "entropy_wb_data[69]", "entropy_wb_data[70]", "entropy_wb_data[71]", "entropy_wb_data[72]",
    "entropy_wb_data[73]", "entropy_wb_data[74]", "entropy_wb_data[75]", "entropy_wb_data[76]",
    "entropy_wb_data[77]", "entropy_wb_data[78]", "entropy_wb_data[79]", "entropy_wb_data[80]",
    "entropy_wb_data[81]", "entropy_wb_data[82]", "entropy_wb_data[83]", "entropy_wb_data[84]",
    "entropy_wb_data[85]", "entropy_wb_data[86]", "entropy_wb_data[87]", "entropy_wb_data[88]",
    "entropy_wb_data[89]", "entropy_wb_data[90]", "entropy_wb_data[91]", "entropy_wb_data[92]",
    "entropy_wb_data[93]", "entropy_wb_data[94]", "intra_req_data[6]", "intra_req_data[7]",
    "intra_wb_data[19]", "intra_wb_data[20]", "intra_wb_data[21]", "intra_wb_data[22]", "intra_wb_data[23]",
    "intra_wb_data[24]", "intra_wb_data[25]", "intra_wb_data[26]", "intra_wb_data[27]", "intra_wb_data[28]",
    "intra_wb_data[29]", "intra_wb_data[30]", "intra_wb_data[31]", "vector_req_data[7]",
]
reason = "Reserved bits of the descriptor, request and write-back words, which the interface note says are ignored."

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "The AXI4-Lite slave gives every access the same treatment, so the protection attributes are not used."

# DECKS
# The kit's extra DRC rules take over half an hour a tile on this die, and a release of a block over
# 10,000 cells leaves them out, so every run leaves them out too.

[decks]
extra_rules = false
