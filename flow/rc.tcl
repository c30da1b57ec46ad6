# WIRES
# Resistance is the kit's extraction rules' for a wire of minimum width. Capacitance is what those rules give per
# micron of this block's routed wire, its vias included, at nominal, and each corner takes its own spread of it. A
# session with one corner times setup alone, so it takes the slow spread.
set scoped [info exists ::rc_corners]
foreach corner [expr {$scoped ? $::rc_corners : {slow}}] {
  set spread [dict get $::env(CAPACITANCE_SPREAD) $corner]
  set scope [expr {$scoped ? [list -corner $corner] : {}}]
  foreach {layer ohms femtofarads} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$femtofarads * $spread * 1e-3}] \
      {*}$scope
  }
  foreach {kind values} [list -signal $::env(SIGNAL_WIRE_RC) -clock $::env(CLOCK_WIRE_RC)] {
    lassign $values ohms horizontal vertical
    set_wire_rc $kind {*}$scope -h_resistance [expr {$ohms * 1e-3}] -v_resistance [expr {$ohms * 1e-3}] \
      -h_capacitance [expr {$horizontal * $spread * 1e-3}] -v_capacitance [expr {$vertical * $spread * 1e-3}]
  }
}

# VIAS
# The technology LEF's resistance for each cut, which sign-off's extraction takes too.
foreach {layer ohms} $::env(VIA_RESISTANCE) {
  set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}

# EXTRACTION
# The kit's rules are nominal. Each corner reads its own copy of the extraction, with the capacitance unit scaled by
# the corner's spread.
proc read_corner_spef {spef corner args} {
  set file [open $spef]
  set text [read $file]
  close $file
  set spread [dict get $::env(CAPACITANCE_SPREAD) $corner]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $spread PF" text]} {
    error "$spef has no capacitance unit of 1 PF"
  }
  set copy [file rootname $spef]_$corner.spef
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_spef {*}$args $copy
}
