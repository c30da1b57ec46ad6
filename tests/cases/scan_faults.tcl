lassign $argv netlist stitch_log out
file mkdir $out
set channel [open $netlist]
set text [read $channel]
close $channel

proc write_case {name text} {
  global out
  set channel [open [file join $out $name] w]
  puts -nonewline $channel $text
  close $channel
}

# SCAN FLOPS
# Each entry holds the instance name, its cell, its pin connections and its text in the netlist.
set flops {}
foreach {whole cell name pins} [regexp -all -inline {\n (sg13g2_sdfrbpq?_\d) (\S+)\s+\(([^;]*)\);} $text] {
  set connections {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*?)\s*\)} $pins] {
    dict set connections $pin $net
  }
  lappend flops [list $name $cell $connections $whole]
}
if {[llength $flops] == 0} {
  error "no scan flops in $netlist"
}

proc replace_pin {flop pin net} {
  lassign $flop name cell connections whole
  set old [dict get $connections $pin]
  set index [string first ".$pin\($old" $whole]
  return [list $whole [string replace $whole $index [expr {$index + [string length ".$pin\($old"] - 1}] ".$pin\($net "]]
}

# INVERTED CHAIN
# An inverter between the last flop of chain 5 and its output port, which the netlist drives by an assign or a pin.
if {[regexp {\n assign scan_out\[5\] = ([^;]+);} $text line driver]} {
  set inverted [string map [list $line "\n sg13g2_inv_1 scan_fault (.A($driver), .Y(scan_out\[5\]));"] $text]
} elseif {[string first "(scan_out\[5\])" $text] >= 0} {
  set inverted [string map [list "(scan_out\[5\])" "(scan_fault)"] $text]
  regsub {\nendmodule} $inverted "\n wire scan_fault;\n sg13g2_inv_1 scan_fault_inverter (.A(scan_fault), .Y(scan_out\[5\]));\nendmodule" inverted
} else {
  error "nothing drives scan_out\[5\]"
}
write_case inverted.v $inverted

# BYPASSED FLOP
# A core flop whose output feeds the next flop's scan input directly is left out of its chain.
set by_scan_input {}
foreach flop $flops {
  dict lappend by_scan_input [dict get [lindex $flop 2] SCD] $flop
}
set bypass {}
foreach flop $flops {
  lassign $flop name cell connections
  set q [dict get $connections Q]
  if {[string match {\\u_window.*} $name] && [dict exists $by_scan_input $q] && [llength [dict get $by_scan_input $q]] == 1} {
    set bypass [replace_pin [lindex [dict get $by_scan_input $q] 0] SCD [dict get $connections SCD]]
    break
  }
}
if {![llength $bypass]} {
  error "no core flop drives the next scan input directly"
}
write_case bypassed.v [string map $bypass $text]

# MIXED CLOCKS
# One AXI flop is moved onto a leaf of the core clock tree.
set core_leaf {}
foreach flop $flops {
  set clock [dict get [lindex $flop 2] CLK]
  if {[regexp {^clknet_leaf_\d+_clk$} $clock]} {
    set core_leaf $clock
    break
  }
}
set mixed {}
foreach flop $flops {
  if {[string match {\\u_registers.*} [lindex $flop 0]] && $core_leaf ne ""} {
    set mixed [replace_pin $flop CLK $core_leaf]
    break
  }
}
if {![llength $mixed]} {
  error "no AXI flop or no core leaf net"
}
write_case mixed.v [string map $mixed $text]

# STITCH LOG WITHOUT A CHAIN
set channel [open $stitch_log]
set log [read $channel]
close $channel
if {![regsub -line {^chain 9: \d+ flops\n} $log "" log]} {
  error "$stitch_log has no line for chain 9"
}
write_case missing_chain.log $log
