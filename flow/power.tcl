source [file join [file dirname [info script]] open.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(METAL5_WIDTH) -pitch $::env(METAL5_PITCH) -offset $::env(METAL5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_WIDTH) -pitch $::env(TOPMETAL1_PITCH) -offset $::env(TOPMETAL1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross the upright Metal4 supply pins of the SRAMs in rows.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The turned SRAM has its Metal4 supply pins running east-west, so a Metal5 strap is laid over each of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch {R90 R270 MXR90 MYR90} [$inst getOrient]] < 0} {
    continue
  }
  set origin [[$inst getBBox] yMin]
  set straps {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "Metal4"} {
        dict set straps [list [$rect yMin] [$rect yMax]] [$net getName]
      }
    }
  }
  dict for {span net} $straps {
    lassign $span low high
    add_pdn_stripe -grid sram_turned -layer Metal5 -nets $net -number_of_straps 1 \
      -width [expr {double($high - $low) / $dbu}] -pitch 100 -offset [expr {double($low - $origin) / $dbu}]
  }
}
add_pdn_connect -grid sram_turned -layers {Metal4 Metal5}
add_pdn_connect -grid sram_turned -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Each SRAM supply pin must have its own vias: VDD! and VDDARRAY! share the net VDD, so a check of the net alone
# passes while one of them floats.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set reached 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMax] < [$box xMin] || [$via xMin] > [$box xMax] || [$via yMax] < [$box yMin] || [$via yMin] > [$box yMax]} {
          continue
        }
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          if {[$layer getName] eq "Metal4" && [$via xMin] < [$rect xMax] && [$via xMax] > [$rect xMin] &&
              [$via yMin] < [$rect yMax] && [$via yMax] > [$rect yMin]} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
