foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# The scan outputs exist only in the layout, so they leave this copy as they leave the reference. Fill cells, which
# a routed layout has, hold no logic and are not written.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)
