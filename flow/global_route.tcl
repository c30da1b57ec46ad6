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

# SKEW TRIM
# The gated branches come out later than the free-running registers near the root. With the wires of placement the
# registers of clk spread over 0.19 ns, but after routing over 0.34 ns, more than the 0.3 ns that the tree may spend
# (flow/clock_report.tcl). So the tree is trimmed here, on the wires of global routing: each leaf net that drives
# registers alone, all of them more than CTS_SKEW_TRIM ahead of the latest register, gets one delay buffer. The SRAM
# clock pins, which are meant to be early, are left out.
set tree_buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
proc spread {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  list [lindex $arrivals 0] [lindex $arrivals end]
}
set clock_pins [lmap pin [all_registers -clock $::env(CORE_CLOCK) -edge_triggered -clock_pins] {
  expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? [continue] : $pin}
}]
lassign [spread $clock_pins] earliest latest
set leaves [dict create]
foreach pin $clock_pins {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set trimmed 0
dict for {name pins} $leaves {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ni $tree_buffers} {
    continue
  }
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] != [llength $pins]} {
    continue
  }
  if {[lindex [spread $pins] 1] < $latest - $::env(CTS_SKEW_TRIM)} {
    insert_buffer -net $name -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name skew_trim_$trimmed \
      -net_name skew_trim_$trimmed
    incr trimmed
  }
}
estimate_parasitics -global_routing
lassign [spread $clock_pins] trimmed_earliest trimmed_latest
puts [format "skew trim: %d delay buffers, registers of clk from %.3f to %.3f ns, before from %.3f to %.3f ns" \
  $trimmed $trimmed_earliest $trimmed_latest $earliest $latest]

# TIMING REPAIR
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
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
