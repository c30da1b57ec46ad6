read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# PICTURE
# With HIGHLIGHT set, only the macros and the cells of that name are drawn. The viewer cannot highlight without a
# window, so the other cells are dropped from this session's copy.
if {[info exists ::env(HIGHLIGHT)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(HIGHLIGHT) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Wires and fill cells are hidden, so that the macros, the keep-out, the rows and the cells on them show at the
# README's size.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Rows/CoreSite true} -display_option {Blockages/Placement true} $::env(OUTPUT_IMAGE)
