# The kit's extra DRC rules, run once on a revision's layout (runs/extra_drc.rst).
# Sign-off leaves them out at a release of a block of over 10,000 cells, and the two sign-off
# configurations leave them out on every run, so this configuration turns them on for the deck check
# alone: signoff run signoff/extra_drc.toml --only drc --out DIR -D layout=PATH (PATH without .gds).
include = "signoff/mbaff_context.limits.toml"
name = "mbaff_context_extra_drc"
design = "design.json"

[vars]
layout = "build/mbaff_context/final"

[files]
synth = "build/mbaff_context/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.8" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[decks]
extra_rules = true
