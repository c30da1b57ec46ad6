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
