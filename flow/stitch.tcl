source [file join [file dirname [info script]] open.tcl]

# SCAN FLOPS BY DOMAIN
set block [ord::get_db_block]
set die [$block getDieArea]
set scan_masters [lmap {plain twin} $::env(SCAN_CELL_MAP) {set twin}]

# Spare flops join no chain. They stay in reset until a metal change puts one to use.
proc scan_flops {clock} {
  global scan_masters
  set flops {}
  foreach inst [all_registers -clock $clock -cells] {
    set flop [sta::sta_to_db_inst $inst]
    if {[[$flop getMaster] getName] in $scan_masters && ![string match spare_* [$flop getName]]} {
      lappend flops $flop
    }
  }
  return $flops
}
set core_flops [scan_flops $::env(CORE_CLOCK)]
set axi_flops [scan_flops $::env(AXI_CLOCK)]

# Every scan flop must fall in exactly one of the two domains, or a chain would cross clocks.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
    incr count
  }
}
if {$count != [llength $core_flops] + [llength $axi_flops]} {
  error "$count scan flops, but [llength $core_flops] on $::env(CORE_CLOCK) and [llength $axi_flops] on $::env(AXI_CLOCK)"
}

# ORDER BY LOCATION
# Flops are sorted along a Hilbert curve over the die, so each run of the order is a compact patch.
proc hilbert {x y} {
  set n 1024
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc by_location {flops} {
  global die
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(1023.0 * ($x - [$die xMin]) / [$die dx])}]
    set row [expr {int(1023.0 * ($y - [$die yMin]) / [$die dy])}]
    lappend keyed [list [hilbert $column $row] $flop]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# CHAINS
# The AXI domain gets its share of the chains, at least one, and no chain mixes the two clocks.
set chains $::env(SCAN_CHAINS)
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
set axi_chains [expr {max(1, round(double($chains) * [llength $axi_flops] / $total))}]
set pieces {}
foreach {flops share} [list [by_location $core_flops] [expr {$chains - $axi_chains}] [by_location $axi_flops] $axi_chains] {
  set length [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set i 0} {$i < $share} {incr i} {
    lappend pieces [lrange $flops [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
  }
}

# Chains take the scan ports from west to east in the order of their patches.
proc center_x {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
  }
  return [expr {$sum / [llength $flops]}]
}
set pieces [lsort -command {apply {{a b} {expr {[center_x $a] < [center_x $b] ? -1 : 1}}}} $pieces]
set ports {}
for {set i 0} {$i < $chains} {incr i} {
  lappend ports [list [[[$block findBTerm "$::env(SCAN_IN)\[$i\]"] getBBox] xMin] $i]
}
set ports [lsort -integer -index 0 $ports]

# SCAN ENABLE
# Repair would fan this die-wide net out as a chain of slew buffers, so it gets a tree of its own. The loads are split
# by place into as few groups as the fanout limit allows, level by level, so each buffer drives at most eight.
set port [$block findBTerm $::env(SCAN_ENABLE)]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $port connect $scan_enable
}
$scan_enable setDoNotTouch 0
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads $iterm
}
foreach flop [concat $core_flops $axi_flops] {
  lappend loads [$flop findITerm $::env(SCAN_ENABLE_PIN)]
}

# Synthesis ties low the test enable of each clock gate that it adds, which would stop that gate's registers in
# shift, so every test enable of a clock gate joins the tree too.
foreach inst [$block getInsts] {
  set pin [$inst findITerm $::env(SCAN_ENABLE_PIN)]
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && $pin ne "NULL" && [$pin getNet] ne $scan_enable} {
    lappend loads $pin
  }
}
set sinks {}
foreach iterm $loads {
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $iterm $x $y]
}

proc divide {items parts axis} {
  if {$parts == 1} {
    return [list $items]
  }
  set sorted [lsort -integer -index $axis $items]
  set low [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low / $parts}]
  return [concat [divide [lrange $sorted 0 [expr {$cut - 1}]] $low [expr {3 - $axis}]] \
                 [divide [lrange $sorted $cut end] [expr {$parts - $low}] [expr {3 - $axis}]]]
}

proc subtree {items} {
  global block
  set fanout $::env(SCAN_ENABLE_FANOUT)
  if {[llength $items] > $fanout} {
    set reach $fanout
    while {$reach * $fanout < [llength $items]} {
      set reach [expr {$reach * $fanout}]
    }
    set parts [expr {([llength $items] + $reach - 1) / $reach}]
    set items [lmap part [divide $items $parts 1] {subtree $part}]
  }
  set index [llength [$block getInsts]]
  # The buffer and its net are named apart, because a Verilog netlist cannot hold a cell and a wire of one name.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)] scan_enable_buffer_$index]
  set net [odb::dbNet_create $block scan_enable_net_$index]
  set x 0
  set y 0
  foreach item $items {
    [lindex $item 0] connect $net
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    } elseif {[$iterm getSigType] eq "SIGNAL"} {
      set input $iterm
    }
  }
  return [list $input $x $y]
}
[lindex [subtree $sinks] 0] connect $scan_enable
global_connect

# STITCH
set tie_cells [list [lindex $::env(TIE_LOW) 0] [lindex $::env(TIE_HIGH) 0]]
foreach piece $pieces port $ports {
  set i [lindex $port 1]
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$i\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$i\]"]

  # The end nearer the scan input starts the chain.
  set pin_x [[$scan_in getBBox] xMin]
  set pin_y [[$scan_in getBBox] yMin]
  lassign [[lindex $piece 0] getLocation] first_x first_y
  lassign [[lindex $piece end] getLocation] last_x last_y
  if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
    set piece [lreverse $piece]
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $piece {
    [$flop findITerm $::env(SCAN_DATA_PIN)] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $q connect $net
    }
  }

  # The RTL ties the scan output low, and synthesis may put a buffer behind the tie cell. Whatever drove the old net
  # is removed back to the tie cell, because a net left with the port's name joins the port in a netlist read from
  # the DEF and fights the chain's last flop there.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set next "NULL"
    foreach driver [$old getITerms] {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master ni $tie_cells && ![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
        error "[$scan_out getName] was driven by [$inst getName] ($master), not by a tie cell or a buffer"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
  puts "chain $i: [llength $piece] flops"
}

write_db $::env(OUTPUT_DB)
