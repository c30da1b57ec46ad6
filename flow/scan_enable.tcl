set ::clock_tree_built 1

source [file join [file dirname [info script]] open_corner.tcl]

# DESIGN
# One corner a session, on sign-off's extraction of that corner, with the shift constraints as sign-off reads them.
read_db $::env(INPUT_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# SCAN ENABLE
set scan_enable [get_ports $::env(SCAN_ENABLE)]
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -from $scan_enable -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $check path from $::env(SCAN_ENABLE)"
  }
  puts [format "scan_en %s %s worst slack %.3f ns at %s" $check $::env(SCAN_ENABLE_CORNER) [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
# PATHS
report_checks -from $scan_enable -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -from $scan_enable -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
