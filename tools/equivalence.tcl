foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# The scan outputs exist only in the layout, so they leave this copy of the netlist as they leave the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(OUTPUT_NETLIST)
