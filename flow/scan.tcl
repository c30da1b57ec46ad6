source [file join [file dirname [info script]] open.tcl]

# SCAN FLOPS
# The scan twins have two more pins, so each flop is rebuilt under its own name rather than swapped in place. Their
# scan pins stay open until the chains are stitched, so that the test logic does not pull on placement.
set db [ord::get_db]
set block [ord::get_db_block]
array set scan_twin $::env(SCAN_CELL_MAP)

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan_twin($plain)] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
