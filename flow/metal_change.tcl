set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

set before [snapshot $block]
set before_nets [llength [$block getNets]]

# CONNECTIONS
# Only pins move between nets. Tie nets and spare cells are dont_touch, which is lifted for the edit alone.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [dict create]
set held {}
set file [open $::env(EDITS)]
set edits [split [string trim [read $file]] "\n"]
close $file
foreach edit $edits {
  set action [lindex $edit 0]
  if {$action eq "destroy"} {
    set net [$block findNet [lindex $edit 1]]
    if {$net eq "NULL"} {
      error "no net [lindex $edit 1]"
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "net [$net getName] still has pins"
    }
    dict unset touched [$net getName]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    continue
  }
  set inst [find_inst $block [lindex $edit 1]]
  set iterm [find_iterm $inst [lindex $edit 2]]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  if {$action eq "connect"} {
    set name [lindex $edit 3]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $iterm connect $net
    dict set touched $name 1
  } elseif {$action ne "disconnect"} {
    error "unknown edit $action"
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}

# REROUTE
# Every touched net loses its wires and is routed again. Tie nets left with no load keep no wire.
set rerouted 0
set length 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
set reports [file rootname $::env(OUTPUT_DB)]
# An antenna diode would be a new cell, so antennas are mended by bridges in the metal alone.
detailed_route -output_drc ${reports}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -bridge_antennas -verbose 1
set report [open ${reports}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing violations, see ${reports}_drc.rpt"
}
set antennas [check_antennas -report_file ${reports}_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see ${reports}_antennas.rpt"
}

# METAL ONLY
# Every cell stays where it was, of the same master, and none is added or removed.
set after [snapshot $block]
set changed [lmap name [dict keys $before] {
  expr {[dict exists $after $name] && [dict get $after $name] eq [dict get $before $name] ? [continue] : $name}
}]
set added [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]
puts "metal change cells: [llength $changed] changed or removed, [llength $added] added"
foreach name [concat $changed $added] {
  puts "  $name: [expr {[dict exists $before $name] ? [dict get $before $name] : {none}}] to\
    [expr {[dict exists $after $name] ? [dict get $after $name] : {none}}]"
}
if {[llength $changed] || [llength $added]} {
  error "the change touched cells, not only metal"
}

set routes [open ${reports}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set microns [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  puts $routes [format "%s %d %.1f" $name [llength [$net getITerms]] $microns]
}
close $routes
puts "metal change nets: $rerouted rerouted, [llength [$block getNets]] nets against $before_nets"

write_db $::env(OUTPUT_DB)
write_def $reports.def
write_verilog -remove_cells $::env(FILL_CELLS) $reports.v
