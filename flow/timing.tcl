source [file join [file dirname [info script]] open.tcl]

# PLACED TIMING
# Clocks are still ideal here, and wires are estimated from the placement.
estimate_parasitics -placement
puts [format "period %.2f ns" [get_property [get_clocks $::env(CORE_CLOCK)] period]]
report_worst_slack -max -digits 3
report_tns -digits 3

# Sign-off holds the scan enable at 0 in the functional mode, so the figures are also given without its paths.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
puts "scan enable held at 0"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
