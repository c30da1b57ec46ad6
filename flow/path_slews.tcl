set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# PARASITICS
foreach corner {slow fast} {
  read_corner_spef $::env(SPEF) $corner -corner $corner
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# WORST SLEW ON EACH PATH
# The ten worst setup paths at the slow corner, each to its own endpoint, with the slowest edge along the data path,
# the pin that receives it, its driver and the load on that net. The SRAM reads bind, so the ten worst paths that
# start at a register are listed too, since the gather's long wires are on those.
proc slowest_edges {title paths} {
  puts $title
  puts [format "%-8s %-8s %-8s %-16s %-56s %s" slack slew load driver pin endpoint]
  foreach path [lrange $paths 0 9] {
    set worst {0.0 {} {} 0.0}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        set master [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
        set worst [list $slew [get_full_name $pin] $master [get_property $net capacitance]]
      }
    }
    lassign $worst slew pin master load
    puts [format "%-8.3f %-8.3f %-8.3f %-16s %-56s %s" [get_property $path slack] $slew $load \
      [string map {RM_IHPSG13_1P_ {} _c2_bm_bist {}} $master] $pin [get_full_name [get_property $path endpoint]]]
  }
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
slowest_edges "ten worst paths" $paths
set from_registers [lmap path $paths {
  expr {[get_property [get_cells -of_objects [get_property $path startpoint]] is_memory] ? [continue] : $path}
}]
slowest_edges "ten worst paths from registers and ports" $from_registers
