source [file join [file dirname [info script]] open.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement

# REVISION TIE PAIRS
# Each bit's driving tie and its opposite tie stand side by side, so that a metal change can swap the bit. The pair
# takes the nearest span of free sites to where the driving tie was placed, on its own row first, and both are made
# FIRM, which keeps them together through the later legalizations.
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_under {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

proc free_span {x0 x1 y} {
  global fixed
  foreach box $fixed {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $by0 <= $y && $y < $by1} {
      return 0
    }
  }
  return 1
}

set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *revision*u_value $name]} {
    continue
  }
  set opposite [$block findInst [string range $name 0 end-7]u_opposite]
  if {$opposite eq "NULL"} {
    error "$name has no u_opposite in its own wrapper"
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set span [expr {$width + [[$opposite getMaster] getWidth]}]
  set height [[$inst getMaster] getHeight]
  set site [[[$inst getMaster] getSite] getWidth]
  set row "NULL"
  foreach rows {0 1 -1 2 -2} {
    set row_y [expr {$y + $rows * $height}]
    for {set step 0} {$step < 200 && $row eq "NULL"} {incr step} {
      foreach left [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        set candidate [row_under $left [expr {$left + $span}] $row_y]
        if {$candidate ne "NULL" && [free_span $left [expr {$left + $span}] $row_y]} {
          set row $candidate
          break
        }
      }
    }
    if {$row ne "NULL"} {
      break
    }
  }
  if {$row eq "NULL"} {
    error "no free span for the revision pair of $name"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $opposite setOrient [$row getOrient]
  $opposite setLocation [expr {$left + $width}] $row_y
  $inst setPlacementStatus FIRM
  $opposite setPlacementStatus FIRM
  lappend fixed [list $left $row_y [expr {$left + $span}] [expr {$row_y + $height}]]
  incr pairs
}
puts "$pairs revision pairs"
if {$pairs} {
  detailed_placement
}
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
# Cells and macros over the core less the keep-out, as the outline was sized, without and with the spare cells.
# Sign-off counts the whole core.
set dbu [$block getDbUnitsPerMicron]
set cells 0
set spares 0
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
    incr spares
  } else {
    set area [expr {$area + $cell_area}]
    if {![$master isBlock]} {
      incr cells
    }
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
set free_area [expr {$core_area - $keepout_area}]
puts [format "placed %d cells and %d spare cells, utilization %.1f %% over the core less the keep-out, %.1f %% with the spares, %.1f %% over the core with them" \
  $cells $spares [expr {100 * $area / $free_area}] [expr {100 * ($area + $spare_area) / $free_area}] \
  [expr {100 * ($area + $spare_area) / $core_area}]]

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
