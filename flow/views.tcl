set ::clock_tree_built 1

source [file join [file dirname [info script]] open_corner.tcl]

# DESIGN
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] rc.tcl]
set view [file join $::env(VIEW_DIR) $::env(DESIGN_TOP)]

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)

  # PARASITICS
  # The models are timed on sign-off's own extraction of this corner, so that they agree with the block's sign-off
  # rather than with the flow's own extraction.
  read_spef $::env(VIEW_SPEF)
  file copy -force $::env(VIEW_SPEF) ${view}_$corner.spef

  # TIMING MODEL
  # The session holds one corner alone, because with several loaded the model takes the slow clock to output at
  # every corner.
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name $::env(DESIGN_TOP)_$corner ${view}_$corner.lib
} else {
  # NETLIST
  write_verilog -remove_cells $::env(FILL_CELLS) $view.v

  # CONSTRAINTS
  # The files as sign-off reads them, drivers included. Port delays name a reference register picked from the
  # clock arrivals, so the slow parasitics are read first. The shift mode replaces the functional one, which is
  # written by then.
  read_spef $::env(SPEF)
  read_sdc $::env(FUNC_SDC)
  write_sdc ${view}_func.sdc
  read_sdc -mode shift $::env(SHIFT_SDC)
  write_sdc -mode shift ${view}_shift.sdc

  # OBSTRUCTIONS
  # Metal1 to TopMetal1 are closed over the die around the keep-out, and TopMetal2 is left to the top level. The
  # keep-out itself is closed on Metal1 to Metal4, which the block keeps out of it, so that the top's routing and fill
  # stay out of it too. Over it the block's own Metal5 and TopMetal1 shapes stand alone, and the monitor's connections
  # come down from TopMetal2 between them. The blockages are replaced in this session only, which saves no database.
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbObstruction_destroy $obstruction
  }
  if {![info exists keepout]} {
    error "no keep-out blockage on Metal1 in $::env(INPUT_DB)"
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach name {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout
  }
  lassign $keepout left bottom right top
  set die [$block getDieArea]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $left [$die yMax]
    odb::dbObstruction_create $block $layer $right [$die yMin] [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer $left [$die yMin] $right $bottom
    odb::dbObstruction_create $block $layer $left $top $right [$die yMax]
  }

  # ABSTRACT
  # Shapes grow by one pitch, which keeps the top's wires at spacing from the Metal5 shapes over the keep-out.
  write_abstract_lef -bloat_factor 1 $view.lef
}
