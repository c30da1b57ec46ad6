source [file join [file dirname [info script]] open_corner.tcl]

# DESIGN
# One corner a session, on sign-off's extraction of the trial layout.
read_db $::env(INPUT_DB)
read_spef $::env(TRIAL_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set names [dict create {*}[read [open $::env(TRIAL_NAMES)]]]
set corner $::env(TRIAL_CORNER)

# CLOCK ARRIVALS
# The opened group's flops against every other register on clk.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  if {![llength [get_pins -quiet [get_full_name $inst]/D]] || [get_name [get_property $pin clocks]] ne $::env(CORE_CLOCK)} continue
  if {[string match spare_* [get_name $inst]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "trial %s clk registers: %d, arrival %.3f to %.3f ns, median %.3f ns" $corner $count \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]]]
foreach role {spare holder source} {
  set pin [get_pins [dict get $names $role]/CLK]
  puts [format "trial %s %s clock arrival %.3f ns (%s)" $corner $role [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set gate [dict get $names gate]
puts [format "trial %s gate clock arrival %.3f ns, gated clock slew %.3f ns" $corner \
  [get_property [get_pins $gate/CLK] arrival_max_rise] [get_property [get_pins $gate/GCLK] slew_max_rise]]

# PATHS
foreach {check delay} {setup max hold min} {
  foreach {label through} [list into [dict get $names spare]/D out_of [dict get $names holder]/D \
      source [dict get $names source]/Q] {
    set path [lindex [find_timing_paths -through [get_pins $through] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path through $through"
    }
    puts [format "trial %s %s %s slack %.3f ns to %s" $corner $check $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -through [get_pins [dict get $names spare]/D] -path_delay max -format full_clock_expanded -digits 3
report_checks -through [get_pins [dict get $names holder]/D] -path_delay min -format full_clock_expanded -digits 3
