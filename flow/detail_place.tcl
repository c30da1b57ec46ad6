source [file join [file dirname [info script]] open.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set unconstrained [file rootname $::env(OUTPUT_DB)]_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained] > 0} {
  error "unconstrained endpoints, see $unconstrained"
}

# UTILIZATION
# Cells and macros over the core less the keep-out, as the outline was sized. Sign-off counts the whole core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts [format "placed %d cells, utilization %.1f %% over the core less the keep-out, %.1f %% over the core" \
  $cells [expr {100 * $area / ($core_area - $keepout_area)}] [expr {100 * $area / $core_area}]]

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
