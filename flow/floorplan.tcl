source [file join [file dirname [info script]] open.tcl]

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them right after this stage.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin $::env(SCAN_CELL_MAP)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Utilization counts cells and macros over the core less the keep-out, so the keep-out enters the quadratic. The cell
# area is raised by what placement was measured to add (port buffers, tie cells, repair buffers, scan-enable tree).
set cell_area [expr {$cell_area * $::env(PLACEMENT_GROWTH)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set keepout_share $::env(KEEPOUT_SHARE)
set needed [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$ratio * (1.0 - $keepout_share)}]
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core inset is rounded up to the site grid, so that rows start on the die's own grid.
set rows [expr {round(($height - 2 * $margin) / $row_height)}]
set sites [expr {round(($ratio * $height - 2 * $margin) / $site_width)}]
puts [format "derived core: %d rows of %d sites" $rows $sites]

# FROZEN OUTLINE
if {[info exists ::env(OUTLINE_ROWS)] && $::env(OUTLINE_ROWS) ne ""} {
  set rows $::env(OUTLINE_ROWS)
  set sites $::env(OUTLINE_SITES)
}
set inset_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set inset_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set die_width [expr {$sites * $site_width + 2 * $inset_x}]
set die_height [expr {$rows * $row_height + 2 * $inset_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $::env(TRACK_PITCH_X) -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# KEEP-OUT
set side [expr {sqrt($keepout_share * $die_width * $die_height)}]
set keepout_x0 [expr {$inset_x + round(($::env(KEEPOUT_X) * $die_width - $side / 2 - $inset_x) / $site_width) * $site_width}]
set keepout_y0 [expr {$inset_y + round(($::env(KEEPOUT_Y) * $die_height - $side / 2 - $inset_y) / $row_height) * $row_height}]
set keepout_x1 [expr {$keepout_x0 + round($side / $site_width) * $site_width}]
set keepout_y1 [expr {$keepout_y0 + round($side / $row_height) * $row_height}]
set keepout [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
                  [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout

# The nets that would cross the keep-out on Metal2 to Metal4 turn along its edges. The placer keeps a ring around it
# free for them, while buffers of later repairs may still stand there.
set channel [expr {round($::env(KEEPOUT_CHANNEL) * $dbu)}]
set ring [odb::dbBlockage_create $block [expr {[lindex $keepout 0] - $channel}] [expr {[lindex $keepout 1] - $channel}] \
  [expr {[lindex $keepout 2] + $channel}] [expr {[lindex $keepout 3] + $channel}]]
$ring setSoft
foreach name $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [[$db getTech] findLayer $name] {*}$keepout
}

# Rows are split at the keep-out so that no cell and no followpin reaches into it. The rows that only touch it are
# split too, because their rail on the edge would reach half its width into the blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [lindex $keepout 3] || [$box yMax] < [lindex $keepout 1]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $x_low $y $orient HORIZONTAL \
    [expr {([lindex $keepout 0] - $x_low) / $step}] $step
  odb::dbRow_create $block ${name}_east $row_site [lindex $keepout 2] $y $orient HORIZONTAL \
    [expr {($x_high - [lindex $keepout 2]) / $step}] $step
}

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# TIE CELLS
# The tie pairs of the revision bits are kept as the RTL has them, because repair would replace each driving tie by a
# new cell named after its load, and a metal change swaps a bit between the two cells of its own pair.
foreach inst [$block getInsts] {
  if {[string match *revision*u_value [$inst getName]] || [string match *revision*u_opposite [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_tie_fanout [join $::env(TIE_LOW) /]
repair_tie_fanout [join $::env(TIE_HIGH) /]

# SAVE
puts [format "outline %.2f x %.2f um, %d rows of %d sites" $die_width $die_height $rows $sites]
puts [format "keep-out %.2f %.2f %.2f %.2f um" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts [format "cell area %.0f um2 with scan flops and placement growth, macro area %.0f um2" $cell_area $macro_area]
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
