# MACROS
# Macros are found by instance name and master, wherever the wrappers put them.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# A store may be built from more than one macro behind its wrapper. They are returned widest first.
proc find_macros {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
      lappend found [list [[$inst getMaster] getWidth] $inst]
    }
  }
  if {![llength $found]} {
    error "macro $name: no instance matches"
  }
  return [lmap pair [lsort -integer -decreasing -index 0 $found] {lindex $pair 1}]
}

proc place_at {inst x y orient} {
  set grid 0.005
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {round($x / $grid) * $grid}] [expr {round($y / $grid) * $grid}]]
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_ymid [expr {($core_y0 + $core_y1) / 2}]

set flags16 [find_macro u_flags16]
set mv0 [find_macro u_mv0]
set mv1 [find_macro u_mv1]
set mv2 [find_macro u_mv2]
set mv3 [find_macro u_mv3]
set mvd48_parts [find_macros u_mvd48]
set mvd64 [find_macro u_mvd64]
set intra64 [find_macro u_intra64]

set long [expr {double([[$mv0 getMaster] getWidth]) / $dbu}]
set tall [expr {double([[$mv0 getMaster] getHeight]) / $dbu}]
set short [expr {double([[$flags16 getMaster] getWidth]) / $dbu}]
set gap [expr {2 * $::env(MACRO_HALO)}]

# North row, pins south
# The row is packed from the west corner, so that its east end stays open for the east pins.
place_at $flags16 $core_x0 [expr {$core_y1 - $tall}] R0
place_at $mv0 [expr {$core_x0 + $short + $gap}] [expr {$core_y1 - $tall}] R0
place_at $mv1 [expr {$core_x0 + $short + $long + 2 * $gap}] [expr {$core_y1 - $tall}] R0

# South row, pins north, pin window between
place_at $mv2 $core_x0 $core_y0 MX
place_at $mv3 [expr {$core_x1 - $long}] $core_y0 MX

# West band, back to back above the capture pocket
# The two macros stand BAND_GAP apart. Their Metal4 supply pins run to the shared edge, where a VDD! pin of one
# met a VSS! pin of the other when they touched.
# The band stands off the core's west edge, so that the pocket's nets that pass its west end find a channel there.
set band_x [expr {$core_x0 + $::env(BAND_OFFSET)}]
set band_y [expr {$core_y0 + $tall + $::env(CAPTURE_POCKET)}]
set part_x $band_x
foreach part $mvd48_parts {
  place_at $part $part_x $band_y R0
  set part_x [expr {$part_x + double([[$part getMaster] getWidth]) / $dbu + $gap}]
}
set mvd48 [lindex $mvd48_parts end]
place_at $mvd64 $band_x [expr {$band_y + $tall + $::env(BAND_GAP)}] MX

# East column, pins west
place_at $intra64 [expr {$core_x1 - $tall}] [expr {$core_ymid - $long / 2}] R270

# Macros must lie in the core, clear of each other and of the keep-out.
set macros [list $flags16 $mv0 $mv1 $mv2 $mv3 {*}$mvd48_parts $mvd64 $intra64]
set boxes [list $keepout]
foreach inst $macros {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $boxes {
    if {[lindex $corners 0] < [lindex $other 2] && [lindex $corners 2] > [lindex $other 0] &&
        [lindex $corners 1] < [lindex $other 3] && [lindex $corners 3] > [lindex $other 1]} {
      error "macro [$inst getName] overlaps another macro or the keep-out"
    }
  }
  lappend boxes $corners
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The pocket's nets that leave it to the east turn north round the band's east end. The placer keeps a channel
# beside that end free for them, from the south row's halo to above the band, while buffers of later repairs may
# still stand there.
set band_box [$mvd64 getBBox]
set channel_x0 [expr {[$band_box xMax] + round($::env(MACRO_HALO) * $dbu)}]
set channel [odb::dbBlockage_create $block $channel_x0 [expr {[[$mv2 getBBox] yMax] + round($::env(MACRO_HALO) * $dbu)}] \
  [expr {$channel_x0 + round($::env(BAND_EAST_CHANNEL) * $dbu)}] \
  [expr {[$band_box yMax] + round($::env(BAND_EAST_CHANNEL) * $dbu)}]]
$channel setSoft

# Under the band's overhang, east of u_mvd48, the placer put logic whose nets all ran north through that channel,
# hugging the band's edge. The placer keeps it free too.
set overhang [odb::dbBlockage_create $block [expr {[[$mvd48 getBBox] xMax] + round($::env(MACRO_HALO) * $dbu)}] \
  [[$mvd48 getBBox] yMin] $channel_x0 [expr {[$band_box yMin] - round($::env(MACRO_HALO) * $dbu)}]]
$overhang setSoft
