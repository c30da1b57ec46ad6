# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(STDCELL_LEF) {*}$::env(SRAM_LEFS)
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# REGISTERS
# Registers pair by name with the RTL, so sign-off's rtl check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design
set_dont_touch [get_cells -of_objects [get_pins -hierarchical */$::env(CLOCK_GATE_OUTPUT)]]

# Each revision bit keeps its own tie cell and the spare tie beside it, and no constant reaches the read multiplexer.
set_dont_touch [get_cells -hierarchical {*u_value *u_opposite}]
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATES
# Registers with an enable get a gate of the kit's scan-enabled cell, whose test enable synthesis ties to scan_en.
unset_dont_use $::env(CLOCK_GATE_CELL)
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# BUILD
file mkdir $::env(SYNTH_DIR)/stages
synthesize -stages $::env(SYNTH_DIR)/stages
write_netlist $::env(SYNTH_DIR)/synth.v

# REPORTS
report_results > $::env(SYNTH_DIR)/synth_results.txt
report_cell_usage > $::env(SYNTH_DIR)/synth_cells.txt
report_checks -path_count 20 > $::env(SYNTH_DIR)/synth_paths.txt
