# PINS FROM THE BASE
# A layout that must take the base's place in the chip copies every signal pin, with its layer and shape, from the
# base's DEF, since the placer below orders the pins by the netlist and would move them.
if {$::env(PIN_PLACEMENT_DEF) ne ""} {
  set file [open $::env(PIN_PLACEMENT_DEF)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set copied 0
  foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) \+ NET \S+ (\+ SPECIAL )?} $entry -> name special] || $special ne ""} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N$} \
        [string trim $entry] -> layer x0 y0 x1 y1 x y]} {
      error "pin $name in $::env(PIN_PLACEMENT_DEF) is not one placed shape"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
      -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    incr copied
  }
  set ports [lsearch -all -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]
  if {$copied != [llength $ports]} {
    error "copied $copied pins from $::env(PIN_PLACEMENT_DEF) for [llength $ports] signal ports"
  }
  puts "copied $copied pins from $::env(PIN_PLACEMENT_DEF)"
  return
}

# PINS
proc edge {inst side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getBBox] $side]) / $dbu}]
}

set halo $::env(MACRO_HALO)

# West: descriptors and entropy port, between the west band and the north row
set west_low [expr {max([edge $mvd64 yMax], [edge $mvd48 yMax]) + $halo}]
set west_high [expr {[edge $flags16 yMin] - $halo}]
set_io_pin_constraint -pin_names {pair_* entropy_*} -region left:$west_low-$west_high

# East: intra and vector ports, above and below intra64
set_io_pin_constraint -pin_names {intra_* vector_*} -region right:*
set intra_low [expr {[edge $intra64 yMin] - $halo}]
set intra_high [expr {[edge $intra64 yMax] + $halo}]
set mv3_high [expr {[edge $mv3 yMax] + $halo}]

# South: AXI4-Lite, clocks, resets and scan, in the window between mv2 and mv3
set south_low [expr {[edge $mv2 xMax] + $halo}]
set south_high [expr {[edge $mv3 xMin] - $halo}]
set_io_pin_constraint -pin_names {s_axi_* clk rst_n axi_aclk axi_aresetn scan_*} -region bottom:$south_low-$south_high

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance $::env(CORE_MARGIN) \
  -exclude right:$intra_low-$intra_high -exclude right:0-$mv3_high
