set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# FILL
# Plain fill cells only: the decap cells break the kit's Metal1 spacing rule M1.b beside routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
set reports [file rootname $::env(OUTPUT_DB)]
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file ${reports}_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see ${reports}_antennas.rpt"
}

# The database and its DEF are written before any extraction, which would drop the router's patches.
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(OUTPUT_DB)].v
