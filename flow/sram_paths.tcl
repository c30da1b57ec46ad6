set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
set_propagated_clock [all_clocks]

# PARASITICS
# Routed layouts read the flow's own extraction, placed ones the wire estimate with ideal clocks.
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_corner_spef $::env(SPEF) $corner -corner $corner
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# SRAM PATHS
# For each macro: the clock arrival at its CLK pin against the mean of the core registers, the read path from
# A_DOUT to its capture flop, and the worst path into its address, data and enable pins, each at the slow corner.
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set registers [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "direction == input && is_clock"]
set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
set arrivals [lmap arrival $arrivals {expr {$arrival > -1e6 && $arrival < 1e6 ? $arrival : [continue]}}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "period %.3f ns, core register clock mean %.3f ns over %d registers" \
  [get_property [get_clocks clk] period] $mean [llength $arrivals]]
puts [format "%-34s %8s %8s %8s %8s %8s %8s %8s" macro clock ahead access read_wire capture read_slack write_slack]

foreach macro [get_cells -hierarchical -filter "is_memory"] {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/A_CLK]
  set clock [get_property $clock_pin arrival_max_rise]

  set read [lindex [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max -scenes slow \
    -sort_by_slack -group_path_count 1] 0]
  set write [lindex [find_timing_paths -to [get_pins -of_objects $macro -filter "direction == input && !is_clock"] \
    -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]

  # Access is the macro's clock to A_DOUT, read_wire the rest to the capture flop's D, capture that flop's clock.
  set points [get_property $read points]
  set access 0
  set wire 0
  set out_time {}
  foreach point $points {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[string match "$name/A_DOUT*" $pin_name]} {
      set out_time [get_property $point arrival]
      set access [expr {$out_time - $clock}]
    }
  }
  set end_time [get_property $read arrival]
  set wire [expr {$end_time - $out_time}]
  set capture [get_property [get_pins -of_objects [get_cells -of_objects [get_property $read endpoint]] -filter "is_clock"] \
    arrival_max_rise]
  puts [format "%-34s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name $clock [expr {$mean - $clock}] $access $wire \
    $capture [get_property $read slack] [get_property $write slack]]
  puts [format "    read  %s" [get_full_name [get_property $read endpoint]]]
  puts [format "    write %s from %s" [get_full_name [get_property $write endpoint]] \
    [get_full_name [get_property $write startpoint]]]
}
