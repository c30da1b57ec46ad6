set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# REROUTE
# The nets that the extraction found in pieces lose their wires and get a rule of double spacing, because the
# router, given the same guides and rules, lays the same wires again.
set block [ord::get_db_block]
set file [open $::env(OPENS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {[$block findNonDefaultRule reroute] eq "NULL"} {
  create_ndr -name reroute -spacing *2
}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule [$block findNonDefaultRule reroute]
}
global_route -end_incremental
set reports [file rootname $::env(OUTPUT_DB)]
detailed_route -output_drc ${reports}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set report [open ${reports}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing violations, see ${reports}_drc.rpt"
}
puts "rerouted [llength $names] nets"

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
