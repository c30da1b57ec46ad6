# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# Hold is repaired at both corners from the clock tree on, so both are loaded in one session.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DESIGN
read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
read_sdc $::env(SDC_FILE)
set rc_corners {slow fast}
source [file join [file dirname [info script]] rc.tcl]
