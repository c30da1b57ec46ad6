# SPARE CELLS
# Clusters stand FIRM on the rows before global placement, so that the placer works round them and no later step
# moves them. Every spare instance and net is named spare_, which is how later scripts and the checks find them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]
set macro_halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# BARRED PLACES
# The keep-out, the soft channels round it and at the band's east end, every macro with its halo and the capture
# strips, all as the database holds them.
set barred {}
set keepout {}
foreach blockage [$block getBlockages] {
  set box [corners [$blockage getBBox]]
  lappend barred $box
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set keepout $box
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend barred [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend barred [corners $box]
  }
}
if {$keepout eq ""} {
  error "no keep-out blockage in the database"
}

# DENSE AREAS
# One more cluster at the centre of each grid square within a pitch of the keep-out's ring, and in the strips
# behind the port registers along the west and east core edges. The strips are a pitch and a half wide, so that each
# holds at least one column of centres whatever the phase of the grid.
set ring $keepout
foreach blockage [$block getBlockages] {
  set box [corners [$blockage getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$blockage isSoft] && $x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] \
      && $x1 >= [lindex $keepout 2] && $y1 >= [lindex $keepout 3]} {
    set ring $box
  }
}
lassign $ring x0 y0 x1 y1
set dense [list [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]] \
  [list [$core xMin] [$core yMin] [expr {[$core xMin] + 3 * $pitch / 2}] [$core yMax]] \
  [list [expr {[$core xMax] - 3 * $pitch / 2}] [$core yMin] [$core xMax] [$core yMax]]]

# CLUSTER CONTENTS
# Flops first, then gates, then the tie cells, split over two rows of about equal width.
set tie_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
set tie_pin [lindex $::env(TIE_LOW) 1]
set fanout $::env(SPARE_TIE_FANOUT)
set flop_master [$db findMaster [lindex $::env(SPARE_FLOPS) 0]]
set members {}
for {set i 0} {$i < [lindex $::env(SPARE_FLOPS) 1]} {incr i} {
  lappend members [list flop_$i $flop_master]
}
set gate_inputs 0
foreach {name count} $::env(SPARE_GATES) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  regexp {^sg13g2_(.*)_[0-9]+$} $name -> kind
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list ${kind}_$i $master]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr gate_inputs $count
    }
  }
}
set flop_pins [list $::env(SCAN_DATA_PIN) $::env(SCAN_ENABLE_PIN) D RESET_B]
set flop_inputs [expr {[lindex $::env(SPARE_FLOPS) 1] * [llength $flop_pins]}]
set ties [expr {($gate_inputs + $fanout - 1) / $fanout + ($flop_inputs + $fanout - 1) / $fanout}]
for {set i 0} {$i < $ties} {incr i} {
  lappend members [list tie$i $tie_master]
}
set total 0
foreach member $members {
  incr total [[lindex $member 1] getWidth]
}
set rows_of {}
set width 0
foreach member $members {
  set cell_width [[lindex $member 1] getWidth]
  if {[llength $rows_of] == 0 || ([llength $rows_of] == 1 && $width + $cell_width / 2 > $total / 2)} {
    lappend rows_of {}
    set width 0
  }
  lset rows_of end [concat [lindex $rows_of end] [list $member]]
  incr width $cell_width
}
set cluster_width 0
foreach row_members $rows_of {
  set width 0
  foreach member $row_members {
    incr width [[lindex $member 1] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# The row under a point, that holds the whole span from x0 to x1.
proc row_at {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

# CLUSTERS
set clock [[$block findBTerm $::env(CORE_CLOCK)] getNet]
set points {}
for {set j 0} {[$core yMin] + $pitch / 2 + $j * $pitch < [$core yMax]} {incr j} {
  for {set i 0} {[$core xMin] + $pitch / 2 + $i * $pitch < [$core xMax]} {incr i} {
    set x [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $j * $pitch}]
    lappend points [list [expr {2 * $j}] [expr {2 * $i}] $x $y]
    set x [expr {$x + $pitch / 2}]
    set y [expr {$y + $pitch / 2}]
    foreach area $dense {
      if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $area]} {
        lappend points [list [expr {2 * $j + 1}] [expr {2 * $i + 1}] $x $y]
        break
      }
    }
  }
}

set clusters 0
set skipped 0
set flops_of [dict create]
set cluster_of [dict create]
foreach point $points {
  lassign $point r c x y
  set name [format "spare_r%02d_c%02d" $r $c]

  # The cluster is centred on its point and snapped to the sites of the row under it.
  set first [row_at [expr {$x - $cluster_width / 2}] [expr {$x + $cluster_width / 2}] $y]
  if {$first eq "NULL"} {
    incr skipped
    continue
  }
  set site [[$first getSite] getWidth]
  set row_x [[$first getBBox] xMin]
  set x0 [expr {$row_x + (($x - $cluster_width / 2 - $row_x) / $site) * $site}]
  set x1 [expr {$x0 + $cluster_width}]
  set y0 [[$first getBBox] yMin]
  set rows {}
  set y $y0
  foreach row_members $rows_of {
    lappend rows [row_at $x0 $x1 $y]
    incr y [[$first getSite] getHeight]
  }
  set box [list $x0 $y0 $x1 $y]
  if {"NULL" in $rows || [llength [lmap area $barred {expr {[overlaps $box $area] ? 1 : [continue]}}]]} {
    incr skipped
    continue
  }

  # Placement
  set inputs {}
  set flop_terms {}
  set made {}
  foreach row $rows row_members $rows_of {
    set left $x0
    foreach member $row_members {
      lassign $member suffix master
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      lappend made $inst
      if {$master eq $flop_master} {
        dict lappend flops_of $name $inst
        foreach pin $flop_pins {
          lappend flop_terms [$inst findITerm $pin]
        }
      } elseif {$master ne $tie_master} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
  }

  # Tie cells, the gates' inputs first and then the flops' own. Nothing is made dont_touch before it is wired,
  # because the database refuses to connect a dont_touch instance or net.
  set tie 0
  foreach group [list $inputs $flop_terms] {
    for {set k 0} {$k < [llength $group]} {incr k $fanout} {
      set inst [$block findInst ${name}_tie$tie]
      set net [odb::dbNet_create $block ${name}_low$tie]
      [$inst findITerm $tie_pin] connect $net
      foreach iterm [lrange $group $k [expr {$k + $fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr tie
    }
  }
  foreach inst $made {
    if {[$inst getMaster] ne $flop_master} {
      $inst setDoNotTouch 1
    }
  }
  dict set cluster_of $name [list $r $c $x0 $y0 $x1 $y]
  incr clusters
}

# CLOCK GATES
# The spare flops take the clock through a gate for every few clusters, so that they cost no clock power until a
# metal fix brings a group into service. The timer takes an enable that a tie cell drives as a constant and stops the
# clock, which would leave the flops unclocked at sign-off. The enable comes instead from the first flop of the
# group's host cluster, which its tied reset holds at 0. A tie-high cell beside the gate serves the fix that opens it.
set gate_master [$db findMaster $::env(SPARE_CLOCK_GATE)]
set high_master [$db findMaster [lindex $::env(TIE_HIGH) 0]]
set per_gate $::env(SPARE_GATE_CLUSTERS)
# Clusters are grouped in blocks of grid points, as square as a power of two allows, and a block that holds more
# than a group, with the clusters of the dense areas, is split in x order.
set columns 1
while {4 * $columns * $columns <= $per_gate} {
  set columns [expr {2 * $columns}]
}
set rows [expr {$per_gate / $columns}]
set blocks [dict create]
dict for {name spot} $cluster_of {
  lassign $spot r c
  dict lappend blocks [list [expr {$r / (2 * $rows)}] [expr {$c / (2 * $columns)}]] $name
}
set groups {}
dict for {key names} $blocks {
  set keyed [lmap name $names {
    lassign [dict get $cluster_of $name] r c x0 y0
    list $x0 $y0 $name
  }]
  set names [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [expr {([llength $names] + $per_gate - 1) / $per_gate}]
  for {set g 0} {$g < $count} {incr g} {
    lappend groups [lrange $names [expr {$g * [llength $names] / $count}] [expr {($g + 1) * [llength $names] / $count - 1}]]
  }
}

set gates 0
foreach group $groups {
  set sx 0
  set sy 0
  foreach name $group {
    lassign [dict get $cluster_of $name] r c x0 y0 x1 y1
    incr sx [expr {($x0 + $x1) / 2}]
    incr sy [expr {($y0 + $y1) / 2}]
  }
  set sx [expr {$sx / [llength $group]}]
  set sy [expr {$sy / [llength $group]}]
  set host [lindex $group 0]
  set best ""
  foreach name $group {
    lassign [dict get $cluster_of $name] r c x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - $sx) + abs(($y0 + $y1) / 2 - $sy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set host $name
    }
  }

  # The gate and its tie-high stand on the row above the host cluster, or on the row below it.
  lassign [dict get $cluster_of $host] r c x0 y0 x1 y1
  set width [expr {[$gate_master getWidth] + [$high_master getWidth]}]
  set height [expr {[$gate_master getHeight]}]
  set row "NULL"
  foreach y [list $y1 [expr {$y0 - $height}]] {
    set box [list $x0 $y [expr {$x0 + $width}] [expr {$y + $height}]]
    set row [row_at $x0 [expr {$x0 + $width}] $y]
    if {$row ne "NULL" && [[$row getBBox] yMin] == $y \
        && ![llength [lmap area $barred {expr {[overlaps $box $area] ? 1 : [continue]}}]]} {
      break
    }
    set row "NULL"
  }
  if {$row eq "NULL"} {
    error "no free row beside $host for its clock gate"
  }
  set gate [odb::dbInst_create $block $gate_master ${host}_gate]
  set high [odb::dbInst_create $block $high_master ${host}_high]
  set left $x0
  foreach inst [list $gate $high] {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }

  set holder [lindex [dict get $flops_of $host] 0]
  set enable [odb::dbNet_create $block ${host}_enable]
  [$holder findITerm Q] connect $enable
  [$gate findITerm GATE] connect $enable
  [$gate findITerm CLK] connect $clock
  set gated [odb::dbNet_create $block ${host}_clock]
  [$gate findITerm GCLK] connect $gated
  foreach name $group {
    foreach flop [dict get $flops_of $name] {
      [$flop findITerm CLK] connect $gated
    }
  }
  $enable setDoNotTouch 1
  $high setDoNotTouch 1
  incr gates
}
global_connect

puts [format "spares: %d clusters of %d cells on a %.0f um grid, %d grid points barred, %d clock gates" \
  $clusters [llength $members] [expr {double($pitch) / $dbu}] $skipped $gates]
