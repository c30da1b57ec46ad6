set ::clock_tree_built 1

# LIBRARIES AND CORNERS
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# PARASITICS
# Sign-off's own extraction of the input is read, so that the round starts from sign-off's slacks. The timer
# estimates each net that the round changes from it.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# CONSTRAINTS
# Read after the parasitics, because the port delays count from the register whose clock arrival is nearest the
# mean, and sign-off picks it with its parasitics in place. Picked without them, it was one 65 ps earlier.
read_sdc $::env(SDC_FILE)
set rc_corners {slow fast}
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUND
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)
set target $::env(ECO_SETUP_TARGET)

# MEASURES
proc failing_ends {target} {
  find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $target
}

# Quality score on late slack: ten times the summed shortfall plus five times the worst
proc cost {target} {
  set short 0.0
  set worst $target
  foreach end [failing_ends $target] {
    set slack [get_property $end slack]
    set short [expr {$short + $target - $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  expr {10 * $short + 5 * ($target - $worst)}
}

proc limit_counts {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# No worse hold, no new limit broken
proc kept {} {
  foreach corner {slow fast} {
    if {[worst_slack -min -scene $corner] < [dict get $::hold_floor $corner]} {
      return 0
    }
  }
  foreach count [limit_counts] start $::limit_start {
    if {$count > $start} {
      return 0
    }
  }
  return 1
}

proc figures {stage target} {
  foreach {check corner} {max slow min slow min fast} {
    puts [format "%s %s %s worst slack %.3f ns, total negative %.3f ns" $stage [dict get {max setup min hold} $check] \
      $corner [worst_slack -$check -scene $corner] [total_negative_slack -$check -scene $corner]]
  }
  set ends [failing_ends $target]
  set short 0.0
  foreach end $ends {
    set short [expr {$short + $target - [get_property $end slack]}]
  }
  puts [format "%s %d endpoints under %.3f ns, short by %.3f ns in total" $stage [llength $ends] $target $short]
  puts [format "%s limits broken: slew %d, capacitance %d, fanout %d" $stage {*}[limit_counts]]
}

# NETS AND PLACES
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

# Output, input, driver and load pins of each cell on the failing paths
proc stages {target} {
  set found {}
  foreach end [failing_ends $target] {
    set pins [lmap point [get_property $end points] {get_property $point pin}]
    for {set at 0} {$at < [llength $pins] - 1} {incr at} {
      set pin [lindex $pins $at]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set input [expr {$at >= 1 ? [lindex $pins $at-1] : ""}]
      set driver [expr {$at >= 2 ? [lindex $pins $at-2] : ""}]
      lappend found [list $pin $input $driver [lindex $pins $at+1]]
    }
  }
  return $found
}

# Cout over Cin, with a register's data pin as its input
proc load_ratio {pin input} {
  if {$input eq ""} {
    set input [get_pins -quiet [get_full_name [get_property $pin instance]]/D]
  }
  if {$input eq ""} {
    return 0
  }
  set load [get_property [get_nets -of_objects $pin] capacitance]
  expr {$load / [get_property [get_property $input liberty_port] capacitance]}
}

proc fixed_cell {inst} {
  expr {[get_property $inst is_sequential] || [get_property $inst is_clock_gate] || [get_property $inst is_macro]}
}

# BASE PLACES
# The budget and the displacement limit count from the base in every round. Its DEF escapes brackets in some names
# and not in others that the database holds escaped, so names are compared without backslashes.
proc base_name {name} {
  string map {\\ {}} $name
}

set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set places [dict create]
set file [open $::env(BASE_DEF)]
while {[gets $file line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $file line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line \
         -> name master x y orient] && $master ni $::env(FILL_CELLS)} {
    dict set places [base_name $name] [list $x $y [dict get $orients $orient] $master]
  }
}
close $file
set base_count [dict size $places]
set budget [expr {int($::env(ECO_SHARE_LIMIT) * $base_count / 100)}]
if {!$base_count} {
  error "no placed cells read from $::env(BASE_DEF)"
}

proc displacement {inst} {
  lassign [dict get $::places [base_name [$inst getName]]] x y
  lassign [$inst getLocation] now_x now_y
  expr {abs($now_x - $x) + abs($now_y - $y)}
}

# Resized, added and moved since the base, and the largest move
proc base_changes {} {
  set resized 0
  set added 0
  set moved 0
  set largest 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
      continue
    }
    set name [base_name [$inst getName]]
    if {![dict exists $::places $name]} {
      incr added
      continue
    }
    lassign [dict get $::places $name] x y orient base_master
    if {$master ne $base_master} {
      incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      set largest [expr {max($largest, [displacement $inst])}]
    }
  }
  dict create resized $resized added $added moved $moved largest $largest
}

# START
remove_fillers
set hold_floor [dict create slow [worst_slack -min -scene slow] fast [worst_slack -min -scene fast]]
set limit_start [limit_counts]
figures "$round start" $target
set start [base_changes]
set used [expr {[dict get $start added] + [dict get $start moved]}]
puts [format "$round start: %d of %d cells added or moved since the base, budget %d" $used $base_count $budget]

global_route -start_incremental
set changed [dict create]

# SIZING
# Registers and clock gates keep their masters, so that the tree's loads stay as built.
proc larger_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_property $cell name]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size && ![get_property $cell dont_use]} {
      lappend sizes [list $other $name]
    }
  }
  lmap pair [lsort -unique -integer -index 0 $sizes] {lindex $pair 1}
}

proc size_cells {stage} {
  global round target changed
  for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    # Rank by Cout/Cin and failing paths
    set ratios [dict create]
    set paths [dict create]
    foreach stage_pins [stages $target] {
      lassign $stage_pins pin input
      set name [get_full_name [get_property $pin instance]]
      set ratio [load_ratio $pin $input]
      if {[dict exists $ratios $name]} {
        set ratio [expr {max($ratio, [dict get $ratios $name])}]
      }
      dict set ratios $name $ratio
      dict incr paths $name
    }
    set scored {}
    dict for {name ratio} $ratios {
      set inst [get_cells $name]
      if {![fixed_cell $inst] && [llength [larger_sizes [get_property $inst ref_name]]] \
          && ($::env(ECO_SIZE_BUFFERS) || ![get_property [get_lib_cells -of_objects $inst] is_buffer])} {
        lappend scored [list $name [expr {$ratio * (1 + log([dict get $paths $name]))}]]
      }
    }

    # Best larger drive of each
    set current [cost $target]
    set resized 0
    foreach pair [lsort -real -decreasing -index 1 $scored] {
      set name [lindex $pair 0]
      set inst [get_cells $name]
      set original [get_property $inst ref_name]
      set best $original
      foreach size [larger_sizes $original] {
        replace_cell $inst $size
        if {[kept]} {
          set trial [cost $target]
          if {$trial < $current - 1e-3} {
            set current $trial
            set best $size
          }
        }
      }
      replace_cell $inst $best
      if {$best ne $original} {
        set db_name [[sta::sta_to_db_inst $inst] getName]
        if {![dict exists $changed $db_name]} {
          dict set changed $db_name resized
        }
        incr resized
      }
    }
    puts [format "$round $stage pass %d: %d candidates, %d resized, cost %.3f" \
      $pass [llength $scored] $resized $current]
    if {!$resized} {
      break
    }
  }
}

# Only new, resized and moved cells find sites. A changed cell keeps ECO_PADDING free sites on each side, because a
# larger size placed hard against its locked neighbours left the router no access to a pin (DRT-0073) in release 1.2.
proc legalize {} {
  global block changed
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded [get_cells -quiet [dict keys $changed]]
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
  }
  detailed_placement -max_displacement $::env(ECO_MOVE_LIMIT)
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

size_cells sizing
figures "$round sized" $target

# BUFFERING
proc unbuffer {buffer} {
  set name [get_full_name $buffer]
  set input [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/X]]
  foreach pin [get_pins -of_objects $output] {
    if {[get_property $pin direction] eq "input"} {
      disconnect_pin $output $pin
      connect_pin $input $pin
    }
  }
  delete_instance $buffer
  delete_net $output
}

proc centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [location [get_pins $pin]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Overloaded drivers at their largest size
set buffered 0
set drivers {}
foreach stage [stages $target] {
  lassign $stage pin input
  set inst [get_property $pin instance]
  if {([get_property $inst is_sequential] || ![llength [larger_sizes [get_property $inst ref_name]]])
      && [load_ratio $pin $input] >= $::env(ECO_OVERLOAD_RATIO)} {
    lappend drivers [get_full_name $pin]
  }
}
foreach driver [lsort -unique $drivers] {
  if {$used + $buffered >= $budget} {
    break
  }
  set net [get_nets -of_objects [get_pins $driver]]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set critical {}
  set spare {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slack_max] > $target + $::env(ECO_LOAD_MARGIN)} {
      lappend spare [get_full_name $pin]
    } else {
      lappend critical [get_full_name $pin]
    }
  }
  if {![llength $critical]} {
    continue
  }
  # Spare loads at their centre, or critical loads on the way to them
  set trials {}
  if {[llength $spare]} {
    lappend trials [list $spare [centre $spare]]
  }
  lassign [location [get_pins $driver]] from_x from_y
  lassign [centre $critical] to_x to_y
  foreach share {0.25 0.5} {
    lappend trials [list $critical [list [expr {round($from_x + $share * ($to_x - $from_x))}] \
      [expr {round($from_y + $share * ($to_y - $from_y))}]]]
  }
  set current [cost $target]
  set best {}
  foreach trial $trials {
    lassign $trial loads place
    set microns [lmap value $place {expr {double($value) / $dbu}}]
    foreach size $::env(ECO_BUFFERS) {
      set buffer [insert_buffer -buffer_cell $size -load_pins $loads -location $microns \
        -buffer_name ${round}_buffer -net_name ${round}_net]
      set trial_cost [cost $target]
      if {[kept] && $trial_cost < $current - 1e-3} {
        set current $trial_cost
        set best [list $loads $microns $size]
      }
      unbuffer $buffer
    }
  }
  if {[llength $best]} {
    lassign $best loads microns size
    set buffer [insert_buffer -buffer_cell $size -load_pins $loads -location $microns \
      -buffer_name ${round}_buffer -net_name ${round}_net]
    dict set changed [[sta::sta_to_db_inst $buffer] getName] added
    incr buffered
  }
}
puts "$round buffering: [llength [lsort -unique $drivers]] overloaded drivers, $buffered buffers added"
figures "$round buffered" $target

# MOVES
# Registers and clock gates stay, since their clock wires belong to the frozen tree.
set move_limit [expr {round($::env(ECO_MOVE_LIMIT) * $dbu)}]
set move_step [expr {round($::env(ECO_MOVE_STEP) * $dbu)}]
set moved 0
set cells [dict create]
foreach stage [stages $target] {
  lassign $stage pin input driver load
  set inst [get_property $pin instance]
  if {$driver ne "" && ![fixed_cell $inst]} {
    dict set cells [[sta::sta_to_db_inst $inst] getName] [list [location $driver] [location $load]]
  }
}
dict for {name ends} $cells {
  if {$used + $buffered + $moved >= $budget} {
    break
  }
  set inst [$block findInst $name]
  if {![dict exists $places [base_name $name]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set allowed [expr {min($move_step, $move_limit - round($::env(ECO_LEGALIZE_RESERVE) * $dbu) - [displacement $inst])}]
  if {$allowed < 2 * $dbu} {
    continue
  }
  # Pull of the connected pins, the path's own counted more
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum_x 0
  set sum_y 0
  set weight 0
  foreach point $ends {
    lassign $point x y
    incr sum_x [expr {$::env(ECO_PATH_WEIGHT) * $x}]
    incr sum_y [expr {$::env(ECO_PATH_WEIGHT) * $y}]
    incr weight $::env(ECO_PATH_WEIGHT)
  }
  foreach net [signal_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr weight
        }
      }
    }
  }
  set pull_x [expr {$sum_x / $weight - $centre_x}]
  set pull_y [expr {$sum_y / $weight - $centre_y}]
  set pull [expr {abs($pull_x) + abs($pull_y)}]
  # Toward the pull, and half a step four ways
  set half [expr {$allowed / 2}]
  set steps [list [list 0 $half] [list 0 -$half] [list $half 0] [list -$half 0]]
  if {$pull >= 2 * $dbu} {
    foreach share {1.0 0.5} {
      set length [expr {min($pull, $allowed) * $share}]
      lappend steps [list [expr {round($pull_x * $length / $pull)}] [expr {round($pull_y * $length / $pull)}]]
    }
  }
  lassign [$inst getLocation] x y
  set current [cost $target]
  set best {}
  foreach step $steps {
    lassign $step step_x step_y
    $inst setLocation [expr {$x + $step_x}] [expr {$y + $step_y}]
    if {[kept]} {
      set trial [cost $target]
      if {$trial < $current - 1e-3} {
        set current $trial
        set best $step
      }
    }
  }
  if {[llength $best]} {
    lassign $best step_x step_y
    $inst setLocation [expr {$x + $step_x}] [expr {$y + $step_y}]
    if {![dict exists $changed $name]} {
      dict set changed $name moved
    }
    incr moved
  } else {
    $inst setLocation $x $y
  }
}
puts "$round moves: [dict size $cells] cells on failing paths, $moved moved"
figures "$round moved" $target

# LEGALIZATION
# A resized cell that no longer fits is shifted by the legalizer, which can cost slack, so a second sizing runs on
# the legal places.
legalize
figures "$round legalized" $target
size_cells resizing
legalize

set largest [dict get [base_changes] largest]
if {$largest > $move_limit} {
  error [format "a cell moved %.2f um from its place in the base, over the limit of %s um" \
    [expr {double($largest) / $dbu}] $::env(ECO_MOVE_LIMIT)]
}
figures "$round placed" $target
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {capacitance slew fanout} -digits 3
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 1 -fields {capacitance slew fanout} \
  -digits 3

# CELLS WITHOUT PIN ACCESS
# A changed cell can stand where the fixed clock wires or the grid leave one of its pins no access point, and the
# router then stops (DRT-0073). The make rule runs the round again with such cells in ECO_EXCLUDE: an added buffer is
# taken out again and a resized cell gets back its size in the base, before anything is routed.
set nets {}
foreach name $::env(ECO_EXCLUDE) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $changed $name]} {
    continue
  }
  if {[dict get $changed $name] eq "added"} {
    set input [[$inst findITerm A] getNet]
    unbuffer [get_cells $name]
    dict unset changed $name
    lappend nets $input
  } else {
    replace_cell [get_cells $name] [lindex [dict get $::places [base_name $name]] 3]
  }
  puts "$round: $name taken back, its pins had no access point"
}

# ROUTING
# Only the nets whose connections changed, those of the new buffers, lose their wires. The nets of resized and
# shifted cells keep theirs, and the router extends them to the new pins: with all their wires removed as well,
# round 1 lost 88 ps between its own view and sign-off and 15 ps of hold, and 36 ps and 4 ps with them kept.
set output [file join $::env(OUTPUT_DIR) $round]
dict for {name kind} $changed {
  if {$kind eq "added"} {
    lappend nets {*}[signal_nets [$block findInst $name]]
  }
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The router reroutes other nets to make way, and in a trial it took two clock nets of the tree on detours that cost
# 81 ps of hold. Clock wires are marked fixed while it runs, and the round stops if one moved all the same.
set clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set clock_wires [$net getName] [list [[$net getWire] getLength] [[$net getWire] count]]
    $net setWireType FIXED
  }
}
global_route -end_incremental

detailed_route -output_drc ${output}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set report [open ${output}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing violations, see ${output}_drc.rpt"
}
set moved_clocks {}
dict for {name wire} $clock_wires {
  [$block findNet $name] setWireType ROUTED
  set now [[$block findNet $name] getWire]
  if {$now eq "NULL" || [list [$now getLength] [$now count]] ne $wire} {
    lappend moved_clocks $name
  }
}
puts "$round routed: [llength [lsort -unique $nets]] nets wired anew, [llength $moved_clocks] clock nets moved"
if {[llength $moved_clocks]} {
  error "the router moved the wires of clock nets [join [lrange $moved_clocks 0 4] {, }]"
}

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file ${output}_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see ${output}_antennas.rpt"
}

# SUMMARY
set final [base_changes]
set disturbed [expr {[dict get $final added] + [dict get $final moved]}]
set largest [expr {double([dict get $final largest]) / $dbu}]
puts [format "$round against the base: %d resized, %d added, %d moved, largest displacement %.2f um,\
  %d of %d cells disturbed (%.2f%%)" [dict get $final resized] [dict get $final added] [dict get $final moved] \
  $largest $disturbed $base_count [expr {100.0 * $disturbed / $base_count}]]
if {$disturbed > $budget} {
  error "$disturbed cells added or moved, over the budget of $budget"
}

# OUTPUTS
set outputs [list $output]
if {[info exists ::env(FINAL)] && $::env(FINAL)} {
  lappend outputs [file join $::env(OUTPUT_DIR) final]
}
foreach name $outputs {
  write_db $name.odb
  write_def $name.def
  write_verilog -remove_cells $::env(FILL_CELLS) $name.v
}
