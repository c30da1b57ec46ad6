source [file join [file dirname [info script]] open_corners.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock [[$block findBTerm $::env(CORE_CLOCK)] getNet]
set halo [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]

# CAPTURE STRIPS
# The strips that held the capture flops in global placement are regions, from which the legalizer keeps every other
# cell. With the flops placed they are dropped, so that buffers for the SRAM inputs can stand in the capture pocket.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM READ NETS
# The platform's SRAM Liberty gives the data outputs a capacitance limit of 6.4e-14 pF (the kit's reads 0.064), so
# placement repair buffers every read net, and in the crowded capture pocket such a buffer can land 400 um from its
# pin. These buffers are removed, so that each output drives its capture flop again, and the read nets are kept from
# the repairs that follow.
set read_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend read_nets [$iterm getNet]
    }
  }
}
set buffers {}
foreach net $read_nets {
  set loads [$net getITerms]
  while {[llength $loads]} {
    set load [lindex $loads 0]
    set loads [lrange $loads 1 end]
    set inst [$load getInst]
    if {[$load isInputSignal] && [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
      lappend buffers [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend loads {*}[[$iterm getNet] getITerms]
        }
      }
    }
  }
}
# Without names remove_buffers strips every buffer, the clock tree's too, so it is only called with some.
if {[llength $buffers]} {
  remove_buffers {*}[lmap name $buffers {get_full_name [get_cells $name]}]
}
puts "removed [llength $buffers] buffers from [llength $read_nets] SRAM read nets"
foreach net $read_nets {
  set_dont_touch [get_nets [$net getName]]
}

# SRAM CLOCK PINS
# The SRAMs are kept out of the tree builder, which would give them a macro tree of their own at a latency of its
# choosing. They are hung back on the register tree once it is built.
set sram_clocks {}
foreach iterm [$core_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# CLOCK TREES
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set core_registers [all_registers -clock $::env(CORE_CLOCK) -edge_triggered -clock_pins]
set core_latency [mean_latency $core_registers]
puts [format "core tree: mean latency %.3f ns at %d registers" $core_latency [llength $core_registers]]

# SRAM TAPS
# Each SRAM clock pin takes the output of a tree buffer that is about SRAM_CLOCK_ADVANCE ahead of the registers,
# near the macro and with room under the fanout limit. The read path gains that time and every SRAM input gains it
# as hold margin, while the address and write paths, which have slack, lose it.
set tree_buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set ungated [dict create]
set frontier [list $core_clock]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tree_buffers} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# A net behind a clock gate would stop the SRAM's clock with its gate, so taps come from the buffers that reach
# the port through buffers alone.
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(CTS_BUFFERS) && $master ne $::env(CTS_ROOT_BUFFER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" && [dict exists $ungated [$net getName]]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_name [get_property $pin clocks]] eq $::env(CORE_CLOCK)} {
        lassign [$inst getLocation] x y
        lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
      }
    }
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, which keeps the edge sharp however far the tap is. The
# nearest taps by a rough guess of the wire's delay are each timed in turn, and the one nearest the aim is kept.
set target [expr {$core_latency - $::env(SRAM_CLOCK_ADVANCE)}]
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set ranked {}
  foreach tap $taps {
    lassign $tap net latency x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {[llength [$net getITerms]] <= $::env(CTS_CLUSTER_SIZE) && $distance <= $::env(SRAM_TAP_REACH)} {
      lappend ranked [list [expr {abs($latency + 0.0005 * $distance + 0.15 - $target)}] $net $distance]
    }
  }
  if {![llength $ranked]} {
    error "no tap for [$sram getName] within $::env(SRAM_TAP_REACH) um"
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(SRAM_TAP_TRIALS) - 1}]]

  # The buffer stands just outside the macro edge nearest the pin.
  $iterm connect [lindex $ranked 0 1]
  set box [$sram getBBox]
  set edges [list \
    [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $halo}] $pin_y] \
    [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $halo}] $pin_y] \
    [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $halo}]] \
    [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $halo}]]]
  lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] x y
  set name [lindex [split [$sram getName] .] end-1]_clock
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
  foreach input [[sta::sta_to_db_inst $buffer] getITerms] {
    if {[$input isInputSignal]} {
      break
    }
  }

  set best {}
  foreach trial $ranked {
    lassign $trial guess net distance
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $net $distance]
    }
  }
  lassign $best miss net distance
  $input disconnect
  $input connect $net
  puts [format "%s on %s, %.0f um away" [get_full_name $pin] [$net getName] $distance]
}
estimate_parasitics -placement
foreach iterm $sram_clocks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s: latency %.3f ns, %.3f ns ahead of the registers" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {$core_latency - [get_property $pin arrival_max_rise]}]]
}

# AXI TREE
# The AXI tree is short and would clock its registers a nanosecond before the core registers that they exchange
# data with. Buffers between the port and its root delay it to the core tree's mean latency at those registers.
set axi_registers [all_registers -clock $::env(AXI_CLOCK) -edge_triggered -clock_pins]
set crossing {}
foreach pin [get_fanin -to [all_registers -clock $::env(AXI_CLOCK) -edge_triggered -data_pins] -startpoints_only -flat] {
  if {[lsearch -exact $core_registers $pin] >= 0} {
    dict set crossing [get_full_name $pin] $pin
  }
}
foreach pin [get_fanout -from [all_registers -clock $::env(AXI_CLOCK) -edge_triggered -output_pins] -endpoints_only -flat] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  if {[lsearch -exact $core_registers $clock_pin] >= 0} {
    dict set crossing [get_full_name $clock_pin] $clock_pin
  }
}
set crossing_latency [mean_latency [dict values $crossing]]
puts [format "%d core registers exchange data with the AXI domain, mean latency %.3f ns" [dict size $crossing] $crossing_latency]

set axi_port [$block findBTerm $::env(AXI_CLOCK)]
set axi_root [lindex [lmap iterm [[$axi_port getNet] getITerms] {$iterm getInst}] 0]
lassign [$axi_root getLocation] root_x root_y
set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set axi_latency [mean_latency $axi_registers]
set delays 0
set step 0.0
while {$crossing_latency - $axi_latency > $step / 2} {
  set net [$axi_port getNet]
  insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [$net getName] -location $location \
    -buffer_name axi_clock_delay_$delays -net_name axi_clock_delay_$delays
  estimate_parasitics -placement
  set later [mean_latency $axi_registers]
  set step [expr {$later - $axi_latency}]
  if {$step <= 0} {
    error "a delay buffer on $::env(AXI_CLOCK) did not delay its tree"
  }
  set axi_latency $later
  incr delays
}
puts [format "AXI tree: %d delay buffers, mean latency %.3f ns" $delays $axi_latency]

# PORT BUDGETS
# The constraints are read again, so that port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -digits 3

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
