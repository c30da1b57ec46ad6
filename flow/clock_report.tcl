# SKEW LIMIT
# The RTL is pipelined for 7.5 ns with ideal clocks, and the base revision runs at 7.8 ns. The tree may spend the
# 0.3 ns between the two as skew before a path of the base revision loses the margin that the pipeline was cut with,
# and it is frozen for the ECO rounds, so more could only be won back by resizing. The AXI registers trade data with
# the core registers within one core period, so the same bound holds for their clock.
set skew_limit 0.300

# One corner is loaded at a time, so that every arrival read below belongs to that corner.
source [file join [file dirname [info script]] open_corner.tcl]

# DESIGN
set ::clock_tree_built 1
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] rc.tcl]
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_corner_spef $::env(SPEF) $::env(CORNER)

# PORT REGISTERS
# Scan ports are left out: in the functional mode they reach no register.
set scan_ports [list $::env(SCAN_ENABLE) $::env(SCAN_IN) $::env(SCAN_OUT)]
set inputs [lmap port [all_inputs -no_clocks] {expr {[regsub {\[.*} [get_name $port] ""] in $scan_ports ? [continue] : $port}}]
set outputs [lmap port [all_outputs] {expr {[regsub {\[.*} [get_name $port] ""] in $scan_ports ? [continue] : $port}}]
set port_clock_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
    dict set port_clock_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}

# INSERTION DELAY
set corner $::env(CORNER)
set failures 0
puts [format "%-6s %-9s %9s %7s %7s %7s %7s %7s" corner clock registers min max mean skew limit]
foreach clock [list $::env(CORE_CLOCK) $::env(AXI_CLOCK)] {
  set flops {}
  set macros {}
  set on_port 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[llength [$net getBTerms]]} {
      incr on_port
    }
  }
  if {![llength $flops]} {
    puts "FAIL $corner $clock: no registers"
    incr failures
    continue
  }

  set arrivals [lmap pin $flops {get_property $pin arrival_max_rise}]
  set sorted [lsort -real $arrivals]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$last - $first}]
  set verdict ""
  if {$on_port > 0 || $last <= 0.0} {
    set verdict "FAIL no tree: $on_port clock pins on the port net"
  } elseif {$skew > $skew_limit} {
    set verdict "FAIL skew over the limit"
  }
  puts [format "%-6s %-9s %9d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $corner $clock [llength $flops] $first $last \
    $mean $skew $skew_limit $verdict]
  if {$verdict ne ""} {
    incr failures
  }

  # Macros and port registers are reported against the mean of the flops.
  if {[llength $macros]} {
    set offsets [lsort -real [lmap pin $macros {expr {[get_property $pin arrival_max_rise] - $mean}}]]
    puts [format "       %-9s %9d macro clock pins, %+.3f to %+.3f ns from the mean" $clock [llength $macros] \
      [lindex $offsets 0] [lindex $offsets end]]
  }
  set port_flops [lmap pin $flops {expr {[dict exists $port_clock_pins [get_full_name $pin]] ? $pin : [continue]}}]
  if {[llength $port_flops]} {
    set offsets [lsort -real [lmap pin $port_flops {expr {[get_property $pin arrival_max_rise] - $mean}}]]
    set period [get_property [get_clocks $clock] period]
    puts [format "       %-9s %9d port registers, %+.3f to %+.3f ns from the mean (sign-off: %.3f or 0.300, with macros %.3f or 0.500)" \
      $clock [llength $port_flops] [lindex $offsets 0] [lindex $offsets end] [expr {0.02 * $period}] [expr {0.03 * $period}]]
  }
}

if {$failures} {
  puts "CLOCKS FAIL $corner: $failures clocks"
  exit 1
}
puts "CLOCKS PASS $corner"
