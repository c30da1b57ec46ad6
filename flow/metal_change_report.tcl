source [file join [file dirname [info script]] open_corner.tcl]

# DESIGN
# One corner and one mode a session, on sign-off's extraction of the changed layout.
read_db $::env(INPUT_DB)
read_spef $::env(CHANGE_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set corner $::env(CHANGE_CORNER)
set mode $::env(SIGNOFF_MODE)

# The change's flops and the register whose input it moved, from the change's record.
set flops {}
set moved {}
set file [open $::env(CHANGE_MAPPING)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^spare (\S+) sg13g2_sdfrbpq_1 (\S+)} $line -> inst function]} {
    lappend flops $inst $function
  }
  if {[regexp {^net read_data_8_next (\S+)} $line -> net]} {
    set moved [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==input"]]]
  }
}
close $file
if {![llength $flops] || $moved eq ""} {
  error "the change's record names no flop or no moved register input"
}

# CLOCK ARRIVALS
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  if {![llength [get_pins -quiet [get_full_name $inst]/D]] || [string match spare_* [get_name $inst]]} continue
  if {[get_name [get_property $pin clocks]] ne $::env(CORE_CLOCK)} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "change %s %s clk registers: %d, arrival %.3f to %.3f ns, median %.3f ns" $corner $mode $count \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]]]

# PATHS
# Worst setup and hold into and out of each new flop, and into the register whose input moved.
set through {}
foreach {inst function} $flops {
  puts [format "change %s %s %s (%s) clock arrival %.3f ns" $corner $mode $function $inst \
    [get_property [get_pins $inst/CLK] arrival_max_rise]]
  lappend through "into $function" $inst/D "scan into $function" $inst/SCD "out of $function" $inst/Q
}
lappend through "into the read data bit" $moved/D
foreach {check delay} {setup max hold min} {
  foreach {label pin} $through {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts "change $corner $mode $check $label: no path"
      continue
    }
    puts [format "change %s %s %s %s: slack %.3f ns, %s to %s" $corner $mode $check $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
