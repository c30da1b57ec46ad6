# The kit's extra DRC rules on the 4K derivative's layout (runs/extra_drc.rst), as signoff/extra_drc.toml runs them
# on the 2,048-wide layouts: signoff run signoff/extra_drc_4k.toml --only drc --out DIR.
include = "signoff/mbaff_context_4k.limits.toml"
name = "mbaff_context_4k_extra_drc"
design = "build/mbaff_context_4k/source/design.json"

[vars]
layout = "build/mbaff_context_4k/final"

[files]
synth = "build/mbaff_context_4k/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_150mhz.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[decks]
extra_rules = true
