set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# CAPACITY
# Metal2 and Metal3 lose more capacity than the upper layers, because the cells' pins and their access vias crowd
# them, and the detailed router spends most of its time there.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router leaves the report of an earlier run in place when it finds no congestion, so that report goes first.
set reports [file rootname $::env(OUTPUT_DB)]
file delete ${reports}_congestion.rpt
global_route -congestion_report_file ${reports}_congestion.rpt -verbose

# REPAIR
# The port delays count from the register whose clock arrival is nearest the mean. The constraints are read again
# once the wires are estimated, so that the register is picked as sign-off picks it.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
check_placement -verbose

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file ${reports}_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -digits 3

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
