set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
set_propagated_clock [all_clocks]

# PARASITICS
# Routed wires are extracted with the kit's rules, placed wires are estimated.
if {[info exists ::env(SPEF)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
  foreach corner {slow fast} {
    read_corner_spef $::env(SPEF) $corner -corner $corner
  }

  # The port delays count from the register whose clock arrival is nearest the mean, which sign-off picks with its
  # parasitics in place, so the constraints are read again.
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# SLACK
puts [format "period %.2f ns" [get_property [get_clocks $::env(CORE_CLOCK)] period]]
foreach {check corner} {setup slow hold slow hold fast} {
  set path [lindex [find_timing_paths -path_delay [dict get {setup max hold min} $check] -scenes $corner \
    -sort_by_slack -group_path_count 1] 0]
  puts [format "%s %s worst slack %.3f ns at %s" $check $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_tns -max -digits 3
report_tns -min -digits 3

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -digits 3

# PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_clock_skew -digits 3
