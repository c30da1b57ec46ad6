set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [[$block findBTerm $::env(CORE_CLOCK)] getNet]

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc tie_net {iterm} {
  set net [$iterm getNet]
  $net setDoNotTouch 0
  $iterm disconnect
  return $net
}

# The flops behind a spare gate, through the buffers that the tree builder put there.
proc gated_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# GROUP
# The trial opens the full group whose gate lies nearest the core's centre.
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set gate ""
foreach inst [$block getInsts] {
  if {![string match spare_*_gate [$inst getName]]} continue
  if {[llength [gated_flops $inst]] < 2 * $::env(SPARE_GATE_CLUSTERS)} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$gate eq "" || $distance < $best} {
    set gate $inst
    set best $distance
  }
}
if {$gate eq ""} {
  error "no spare clock gate with [expr {2 * $::env(SPARE_GATE_CLUSTERS)}] flops"
}
set host [regsub {_gate$} [$gate getName] {}]
set holder [$block findInst ${host}_flop_0]
set spare [$block findInst ${host}_flop_1]
set inverter [$block findInst ${host}_inv_0]
set high [$block findInst ${host}_high]
puts "trial group [$gate getName]: [llength [gated_flops $gate]] flops"

# The functional register on clk nearest the host cluster feeds the spare flop.
lassign [$holder getLocation] hx hy
set source ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [string match *$::env(AXI_CLOCK)* [$clock_net getName]]} continue
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [$q isDoNotTouch]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $hx) + abs($y - $hy)}]
  if {$source eq "" || $distance < $nearest} {
    set source $inst
    set nearest $distance
  }
}
puts [format "source register %s, %.1f um from the host cluster" [$source getName] [expr {double($nearest) / $dbu}]]
set before [snapshot $block]

# METAL CHANGE
# Only connections change: the gate's enable moves from the holder flop to the tie-high beside it, both flops of the
# host leave reset, the spare flop takes the source register's output, and the holder takes the spare flop's output
# through the spare inverter.
global_route -start_incremental
set touched {}
foreach inst [list $high $inverter] {
  $inst setDoNotTouch 0
}
set opened [odb::dbNet_create $block ${host}_opened]
[$high findITerm L_HI] connect $opened
set enable [[$holder findITerm Q] getNet]
$enable setDoNotTouch 0
[$gate findITerm GATE] disconnect
[$holder findITerm Q] disconnect
odb::dbNet_destroy $enable
[$gate findITerm GATE] connect $opened

foreach flop [list $holder $spare] {
  lappend touched [tie_net [$flop findITerm RESET_B]]
  [$flop findITerm RESET_B] connect $opened
}
lappend touched [tie_net [$spare findITerm D]]
set data [[$source findITerm Q] getNet]
[$spare findITerm D] connect $data
lappend touched $data

set spare_out [odb::dbNet_create $block ${host}_trial_q]
[$spare findITerm Q] connect $spare_out
lappend touched [tie_net [$inverter findITerm A]]
[$inverter findITerm A] connect $spare_out
lappend touched [tie_net [$holder findITerm D]]
set inverted [odb::dbNet_create $block ${host}_trial_d]
[$inverter findITerm Y] connect $inverted
[$holder findITerm D] connect $inverted
lappend touched $opened $spare_out $inverted
foreach inst [list $high $inverter] {
  $inst setDoNotTouch 1
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set output [file rootname $::env(OUTPUT_DB)]
detailed_route -output_drc ${output}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set report [open ${output}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing violations, see ${output}_drc.rpt"
}
set antennas [check_antennas -report_file ${output}_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see ${output}_antennas.rpt"
}

# METAL ONLY
# The change must leave every cell where it was, of the same master, and add or remove none.
set after [snapshot $block]
set changed [llength [lmap name [dict keys $before] {
  expr {[dict exists $after $name] && [dict get $after $name] eq [dict get $before $name] ? [continue] : $name}
}]]
puts "trial cells: $changed changed or removed, [expr {[dict size $after] - [dict size $before]}] more than before"
if {$changed || [dict size $after] != [dict size $before]} {
  error "the trial changed cells, not only metal"
}

write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog -remove_cells $::env(FILL_CELLS) $output.v
set names [open $output.names w]
puts $names "gate [$gate getName]\nspare [$spare getName]\nholder [$holder getName]\nsource [$source getName]"
close $names
