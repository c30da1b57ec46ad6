# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] rc.tcl]
