set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set reports [file rootname $::env(OUTPUT_DB)]
detailed_route -output_drc ${reports}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# CHECKS
set report [open ${reports}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing violations, see ${reports}_drc.rpt"
}
check_antennas -report_file ${reports}_antennas.rpt

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
