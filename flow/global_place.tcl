source [file join [file dirname [info script]] open.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# CAPTURE FLOPS
# The flop behind each SRAM data output is held to a strip along the macro's pin edge, outside its halo, and is put in
# front of its own pin once the rest is placed, so that the read path keeps its wire short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round($::env(CAPTURE_DEPTH) * $dbu)}]
set scan_masters [lmap {plain twin} $::env(SCAN_CELL_MAP) {set twin}]
set captures {}
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set flops {}
  set pins 0
  set pin_x 0
  set pin_y 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
    incr pins
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
        lappend flops [$load getInst]
        lappend captures [list [$load getInst] $x $y [$iterm getNet]]
      }
    }
  }
  if {![llength $flops]} {
    continue
  }

  # The pin edge is the side of the macro nearest the mean of its output pins.
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set sides [list \
    [expr {$pin_y - [$box yMin]}] [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]] \
    [expr {[$box yMax] - $pin_y}] [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]] \
    [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $halo - $depth}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] \
    [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $depth}] [$box yMax]]]
  set strip [lindex [lsort -real -stride 2 -index 0 $sides] 1]

  set region [odb::dbRegion_create $block [$inst getName]_capture]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  foreach flop $flops {
    $region addInst $flop
    dict set strips $flop $strip
  }
  puts "[llength $flops] capture flops of [$inst getName] held to [lmap value $strip {expr {$value / double($dbu)}}]"
}

# GLOBAL PLACEMENT
# Read nets are kept from the placer's buffering, which would strand a buffer where the flop used to be. So is the
# scan enable, which gets a tree of its own once the chains are stitched.
foreach capture $captures {
  [lindex $capture 3] setDoNotTouch 1
}
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {$scan_enable ne "NULL"} {
  $scan_enable setDoNotTouch 1
}
source [file join [file dirname [info script]] spares.tcl]
# The capture strips hold the density overflow near 0.17, so the routes are looked at from an overflow of 0.2, half
# the value given, where the default of 0.3 would start at 0.15 and never be reached.
global_placement -timing_driven -virtual_cts -routability_driven \
  -routability_check_overflow $::env(PLACE_ROUTABILITY_CHECK) \
  -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET) -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Each capture flop goes to the point of its strip nearest its pin, and detailed placement spreads them along it.
foreach capture $captures {
  lassign $capture flop x y net
  $net setDoNotTouch 0
  lassign [dict get $strips $flop] x0 y0 x1 y1
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  $flop setLocation [expr {min(max($x - $width / 2, $x0), $x1 - $width)}] [expr {min(max($y - $height / 2, $y0), $y1 - $height)}]
}

write_db $::env(OUTPUT_DB)
