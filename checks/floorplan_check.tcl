set failures 0

proc report {ok name text} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

# An item that does not apply to the layout says why, and counts as neither a pass nor a failure.
proc skip {name text} {
    puts [format "%-4s %-20s %s" SKIP $name $text]
}

proc um {value} { expr {$value / double($::dbu)} }

proc plain {name} { string map {\\ {}} $name }

proc rect_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc matches {a b tolerance} {
    foreach p $a q $b { if {abs($p - $q) > $tolerance} { return 0 } }
    return 1
}

proc show {rect} { format "(%.1f %.1f) (%.1f %.1f)" {*}$rect }

# READ
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    report 0 read "no readable placed DEF in DEF"
    exit 1
}
# LEFS names the flow's own, technology first; else the kit's are read.
if {[info exists ::env(LEFS)]} {
    set lefs $::env(LEFS)
} elseif {[info exists ::env(PDK_ROOT)]} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach size {256x64 256x48 256x16} { lappend lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef }
} else {
    report 0 read "neither LEFS nor PDK_ROOT is set"
    exit 1
}
if {[catch {
    foreach lef $lefs { read_lef $lef }
    read_def $::env(DEF)
} message]} {
    report 0 read $message
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [rect_um [$block getDieArea]]
set core [rect_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
if {[llength [$block getRows]] == 0 || [llength [$block getInsts]] == 0} {
    report 0 read "$::env(DEF) has no rows or no instances"
    exit 1
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# METAL CHANGE
# A routed layout changed in metal alone comes with its mapping onto the spares (SPARE_MAPPING) and the chain
# lengths after the change (CHAIN_LIST). Names are compared without DEF escapes.
set change [info exists ::env(SPARE_MAPPING)]
set used_spares [dict create]
set opened [dict create]
set scan_places [dict create]
set swapped {}
set mapping_problems {}
if {$change} {
    if {![file readable $::env(SPARE_MAPPING)]} {
        report 0 read "no readable spare mapping in SPARE_MAPPING"
        exit 1
    }
    set handle [open $::env(SPARE_MAPPING)]
    set lines [split [read $handle] "\n"]
    close $handle
    # The lines of nets and of the spares left over are for the reader. A line of another kind stops the check,
    # since it may be a use of the spares that the rules below do not know.
    foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            "" - net - left {}
            spare {
                set name [plain [lindex $fields 1]]
                if {[dict exists $used_spares $name]} { lappend mapping_problems "$name listed twice" }
                dict set used_spares $name [lindex $fields 2]
            }
            opened { dict set opened [plain [lindex $fields 1]] [lmap field [lrange $fields 2 3] {plain $field}] }
            scan {
                if {[lindex $fields 2] ne "chain" || [lindex $fields 6] ne "before"} {
                    report 0 read "cannot read mapping line: $line"
                    exit 1
                }
                dict set scan_places [plain [lindex $fields 1]] [list [lindex $fields 3] [plain [lindex $fields 7]]]
            }
            revision { lappend swapped [plain [lindex $fields 1]] }
            default {
                report 0 read "cannot read mapping line: $line"
                exit 1
            }
        }
    }
}

# MACROS
# Each SRAM is found by its instance name, whatever wrapper holds it.
set roles {
    flags16 RM_IHPSG13_1P_256x16_c2_bm_bist {R0}
    mv0 RM_IHPSG13_1P_256x64_c2_bm_bist {R0}
    mv1 RM_IHPSG13_1P_256x64_c2_bm_bist {R0}
    mv2 RM_IHPSG13_1P_256x64_c2_bm_bist {MX}
    mv3 RM_IHPSG13_1P_256x64_c2_bm_bist {MX}
    mvd48 RM_IHPSG13_1P_256x48_c2_bm_bist {R0}
    mvd64 RM_IHPSG13_1P_256x64_c2_bm_bist {MX}
    intra64 RM_IHPSG13_1P_256x64_c2_bm_bist {R270 MXR90}
}
# A layout with other macros names its own roles. A role may name a macro inside a store's wrapper, as mvd48.*u_low.
if {[info exists ::env(MACRO_ROLES)] && $::env(MACRO_ROLES) ne ""} {
    set roles $::env(MACRO_ROLES)
}
set macro_count [expr {[llength $roles] / 3}]
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
set macro_problems {}
foreach {role master orients} $roles {
    set found [lmap inst $macro_insts {
        expr {[regexp "(^|\\W)u_${role}(\\W|$)" [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        lappend macro_problems "u_$role found [llength $found] times"
        continue
    }
    set inst [lindex $found 0]
    regexp {^\w+} $role store
    set macro($store) [rect_um [$inst getBBox]]
    if {[[$inst getMaster] getName] ne $master} {
        lappend macro_problems "u_$role is [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ni $orients} {
        lappend macro_problems "u_$role is [$inst getOrient], not [join $orients { or }]"
    }
}
if {[llength $macro_insts] != $macro_count} {
    lappend macro_problems "[llength $macro_insts] macros, not $macro_count"
}

# Pins of the quarter-turned macro must face the logic to its west.
if {[info exists macro(intra64)]} {
    set inst [lindex [lmap inst $macro_insts {
        expr {[regexp {(^|\W)u_intra64(\W|$)} [$inst getName]] ? $inst : [continue]}
    }] 0]
    lassign $macro(intra64) x1 y1 x2 y2
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [rect_um [$iterm getBBox]] px1 py1 px2 py2
        set sum [expr {$sum + ($px1 + $px2) / 2}]
        incr count
    }
    if {$count == 0 || $sum / $count > $x1 + 0.25 * ($x2 - $x1)} {
        lappend macro_problems "u_intra64 pins do not face west"
    }
}
report [expr {![llength $macro_problems]}] macro-orientation \
    [expr {[llength $macro_problems] ? [join $macro_problems "; "] : "$macro_count macros, rows R0 and MX, mvd48 R0, mvd64 MX, intra64 pins west"}]

# KEEP-OUT
# A square of 6% of the outline, centred at two thirds of the width and half the height. Edges may snap by a row.
set side [expr {sqrt(0.06 * $die_width * $die_height)}]
set centre_x [expr {$die_x1 + $die_width * 2.0 / 3}]
set centre_y [expr {$die_y1 + $die_height / 2.0}]
set keepout [list [expr {$centre_x - $side / 2}] [expr {$centre_y - $side / 2}] \
                  [expr {$centre_x + $side / 2}] [expr {$centre_y + $side / 2}]]
set tolerance [expr {$row_height + 0.5}]

set placement_blockage {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    set rect [rect_um [$blockage getBBox]]
    if {[matches $rect $keepout $tolerance]} { set placement_blockage $rect }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} continue
    set box [$obstruction getBBox]
    if {[matches [rect_um $box] $keepout $tolerance]} { lappend blocked_layers [[$box getTechLayer] getName] }
}
set missing {}
if {$placement_blockage eq ""} { lappend missing "placement" }
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    if {$layer ni $blocked_layers} { lappend missing $layer }
}
report [expr {![llength $missing]}] keep-out-blockages \
    [expr {[llength $missing] ? "no blockage at [show $keepout] for [join $missing {, }]" : "placement and Metal1 to Metal4 at [show $keepout]"}]

set region [expr {$placement_blockage ne "" ? $placement_blockage : $keepout}]
set lower_layers {Metal1 Metal2 Metal3 Metal4}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [rect_um [$inst getBBox]] $region]} { lappend intruders [$inst getName] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer in $lower_layers && [overlaps [rect_um $box] $region]} {
                lappend intruders "[$net getName] on $layer"
            }
        }
    }
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer in $lower_layers && [overlaps [rect_um $fill] $region]} { lappend intruders "fill on $layer" }
}

# Routed wires, when the DEF has them
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set previous ""
    set points {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set point [list [um $x] [um $y]]
            if {$previous ne ""} {
                lassign $previous px py
                lassign $point qx qy
                set segment [list [expr {min($px, $qx) - 0.1}] [expr {min($py, $qy) - 0.1}] \
                                  [expr {max($px, $qx) + 0.1}] [expr {max($py, $qy) + 0.1}]]
                if {$layer in $lower_layers && [overlaps $segment $region]} { lappend intruders "[$net getName] on $layer" }
            }
            set previous $point
            dict set points [$decoder getJunctionId] $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$previous ne ""} {
                lassign $previous px py
                if {[[$via getBottomLayer] getName] in $lower_layers && [overlaps [list $px $py $px $py] $region]} {
                    lappend intruders "[$net getName] via"
                }
                dict set points [$decoder getJunctionId] $previous
            }
            set layer [expr {$layer eq [[$via getTopLayer] getName] ? [[$via getBottomLayer] getName] : [[$via getTopLayer] getName]}]
        }
    }
}
set intruders [lsort -unique $intruders]
report [expr {![llength $intruders]}] keep-out-empty \
    [expr {[llength $intruders] ? "[llength $intruders] inside, such as [join [lrange $intruders 0 4] {, }]" : "no cell and no Metal1 to Metal4 shape inside"}]

# UTILIZATION
# Counted over the core less the keep-out, without the spare cells as the outline was sized, and with them. Sign-off's
# own figure counts the whole core, so that is printed too.
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
lassign $region kx1 ky1 kx2 ky2
set keepout_area [expr {(min($kx2, $core_x2) - max($kx1, $core_x1)) * (min($ky2, $core_y2) - max($ky1, $core_y1))}]
set used [expr {$cell_area + $macro_area}]
set utilization [expr {100.0 * $used / ($core_area - $keepout_area)}]
set with_spares [expr {100.0 * ($used + $spare_area) / ($core_area - $keepout_area)}]
set whole_core [expr {100.0 * ($used + $spare_area) / $core_area}]
# The target belongs to the placed layout, so a metal change only prints the figures.
if {$change} {
    skip utilization [format "not checked: the target belongs to the placed layout, which a metal change cannot alter since sign-off's frozen base_layers holds every cell in place (as routed %.2f%% over the core less the keep-out, %.2f%% with the spares)" \
        $utilization $with_spares]
} else {
    report [expr {abs($utilization - 52.0) <= 0.5}] utilization \
        [format "%.2f%% over the core less the keep-out (target 52.0 +/- 0.5), %.2f%% with the spares, %.2f%% over the whole core, cells %.0f um2, spares %.0f um2, macros %.0f um2" \
            $utilization $with_spares $whole_core $cell_area $spare_area $macro_area]
}

# PIN SIDES
proc edge_of {rect} {
    lassign $rect x1 y1 x2 y2
    lassign $::die dx1 dy1 dx2 dy2
    set sides {}
    if {abs($x1 - $dx1) < 0.01} { lappend sides west }
    if {abs($x2 - $dx2) < 0.01} { lappend sides east }
    if {abs($y1 - $dy1) < 0.01} { lappend sides south }
    if {abs($y2 - $dy2) < 0.01} { lappend sides north }
    return $sides
}

set band_top [expr {[info exists macro(mvd64)] && [info exists macro(mvd48)] ? max([lindex $macro(mvd64) 3], [lindex $macro(mvd48) 3]) : $die_y2}]
set intra_span [expr {[info exists macro(intra64)] ? [list [lindex $macro(intra64) 1] [lindex $macro(intra64) 3]] : [list $die_y1 $die_y2]}]
set window [expr {[info exists macro(mv2)] && [info exists macro(mv3)] ? [list [lindex $macro(mv2) 2] [lindex $macro(mv3) 0]] : [list $die_x2 $die_x1]}]
set misplaced {}
set counts [dict create west 0 east 0 south 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(pair|entropy)_} $name]} {
        set want west
    } elseif {[regexp {^(intra|vector)_} $name]} {
        set want east
    } elseif {[regexp {^(s_axi_|scan_)} $name] || $name in {clk axi_aclk rst_n axi_aresetn}} {
        set want south
    } else {
        lappend misplaced "$name has no side"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set rect [rect_um [$bterm getBBox]]
    lassign $rect x1 y1 x2 y2
    if {$want ni [edge_of $rect]} {
        lappend misplaced "$name off the $want edge"
    } elseif {$want eq "west" && $y1 < $band_top} {
        lappend misplaced "$name below the SRAM band"
    } elseif {$want eq "east" && $y2 > [lindex $intra_span 0] && $y1 < [lindex $intra_span 1]} {
        lappend misplaced "$name beside intra64"
    } elseif {$want eq "south" && ($x1 < [lindex $window 0] || $x2 > [lindex $window 1])} {
        lappend misplaced "$name outside the window between mv2 and mv3"
    } else {
        dict incr counts $want
    }
}
report [expr {![llength $misplaced]}] pin-sides \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [join [lrange $misplaced 0 4] {, }]" : "west [dict get $counts west] above the band, east [dict get $counts east] clear of intra64, south [dict get $counts south] between mv2 and mv3"}]

# SCAN CHAINS
proc pin_names {master direction} {
    lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction ? [$mterm getName] : [continue]}
    }
}

proc kind {master} {
    set name [$master getName]
    if {[info exists ::kind_of($name)]} { return $::kind_of($name) }
    set inputs [pin_names $master INPUT]
    set outputs [pin_names $master OUTPUT]
    if {[$master isBlock]} {
        set result other
    } elseif {"CLK" in $inputs && "SCD" in $inputs && "SCE" in $inputs && "D" in $inputs} {
        set result scan
    } elseif {"CLK" in $inputs && "D" in $inputs} {
        set result flop
    } elseif {"CLK" in $inputs && "GCLK" in $outputs} {
        set result gate
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set result buffer
    } else {
        set result other
    }
    set ::kind_of($name) $result
    return $result
}

proc output_nets {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }
}

# What a scan path reaches from a net through buffers and inverters: flops' scan inputs and scan_out ports.
proc successors {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [kind [$inst getMaster]]
            if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$kind eq "buffer"} {
                lappend queue {*}[output_nets $inst]
            }
        }
    }
    return $found
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_port {net} {
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists ::clock_port_of($net)]} { return [set ::clock_port_of($start) $::clock_port_of($net)] }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [set ::clock_port_of($start) [[lindex $bterms 0] getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set kind [kind [$driver getMaster]]
        set pin [expr {$kind eq "gate" ? "CLK" : ($kind eq "buffer" ? [lindex [pin_names [$driver getMaster] INPUT] 0] : "")}]
        if {$pin eq "" || [[$driver findITerm $pin] getNet] eq "NULL"} break
        set net [[$driver findITerm $pin] getNet]
    }
    return [set ::clock_port_of($start) unknown]
}

# A spare flop that a metal change uses is held to the rules of every scan flop.
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} continue
    switch [kind [$inst getMaster]] {
        scan { lappend scan_flops $inst }
        flop { lappend plain_flops $inst }
    }
}
set chain_problems {}
set on_chain [dict create]
set next_on_chain [dict create]
set lengths {}
set chain_length [dict create]
set chain_domains {}
for {set i 0} {$i < 16} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$i\] missing"
        continue
    }
    set nets [list [$port getNet]]
    set length 0
    set domains {}
    set previous ""
    while {1} {
        set next {}
        foreach net $nets { lappend next {*}[successors $net] }
        if {[llength $next] != 1} {
            lappend chain_problems "chain $i forks or stops after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] type object
        if {$type eq "port"} {
            if {$object ne "scan_out\[$i\]"} { lappend chain_problems "chain $i ends at $object" }
            break
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            lappend chain_problems "$name on chains [dict get $on_chain $name] and $i"
            break
        }
        dict set on_chain $name $i
        if {$previous ne ""} { dict set next_on_chain [plain $previous] [plain $name] }
        set previous $name
        incr length
        lappend domains [clock_port [[$object findITerm CLK] getNet]]
        set nets [output_nets $object]
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] > 1 || "unknown" in $domains} {
        lappend chain_problems "chain $i clocked by [join $domains { and }]"
    }
    lappend lengths $length
    dict set chain_length $i $length
    lappend chain_domains [join $domains +]
}

# A changed layout's chains must have the lengths of its own chain list, in the stitch log's form.
if {[info exists ::env(CHAIN_LIST)]} {
    if {[file readable $::env(CHAIN_LIST)]} {
        set handle [open $::env(CHAIN_LIST)]
        set listed [dict create]
        foreach {- index count} [regexp -all -inline -line {^chain (\d+): (\d+) flops$} [read $handle]] {
            dict set listed $index $count
        }
        close $handle
        dict for {index length} $chain_length {
            if {![dict exists $listed $index]} {
                lappend chain_problems "chain $index is not in the chain list"
            } elseif {[dict get $listed $index] != $length} {
                lappend chain_problems "chain $index has $length flops, the chain list [dict get $listed $index]"
            }
        }
    } else {
        lappend chain_problems "no readable chain list at $::env(CHAIN_LIST)"
    }
} elseif {$change} {
    lappend chain_problems "no chain list in CHAIN_LIST for the metal change"
}

# Every test enable, of the scan flops and of the clock gates, must come from scan_en through buffers, or its
# registers stop in shift.
set held_enables {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || ([string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]])} continue
    if {[$pin getNet] eq "NULL" || [clock_port [$pin getNet]] ne "scan_en"} { lappend held_enables [$inst getName] }
}
if {[llength $held_enables]} {
    lappend chain_problems "[llength $held_enables] test enables off scan_en, such as [lindex $held_enables 0]"
}
set unchained [llength [lmap inst $scan_flops {expr {[dict exists $on_chain [$inst getName]] ? [continue] : $inst}}]]
if {$unchained} { lappend chain_problems "$unchained scan flops on no chain" }
if {[llength $plain_flops]} {
    lappend chain_problems "[llength $plain_flops] flops without scan, such as [[lindex $plain_flops 0] getName]"
}
set summary [lmap domain [lsort -unique $chain_domains] {
    format "%d on %s" [llength [lsearch -all -exact $chain_domains $domain]] $domain
}]
report [expr {![llength $chain_problems]}] scan-chains \
    [expr {[llength $chain_problems] ? "[llength $chain_problems] faults, such as [join [lrange $chain_problems 0 3] {; }]" : "16 chains, [llength $scan_flops] flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long, [join $summary {, }]"}]

# SPARE CELLS
# Spares are found by name, spare_ and their cluster's grid point. Each cluster must hold the mix of the settings,
# every input must be tied low by a tie cell of its own cluster, the flops must sit on no chain, and no spare may
# stand in the keep-out, a macro's halo or a routing channel. The flops take clk through a spare clock gate of at
# most SPARE_GATE_CLUSTERS clusters, whose enable is the output of a flop that it clocks itself, held in reset, and
# whose tie-high stands beside it. Once the tree is built, the gate reaches its flops through buffers.
#
# A metal change may use only the spares that its mapping lists. Each of them must drive a load and have no open
# input, and a used flop must sit behind an opened gate and on the chain and place that the mapping gives. An opened
# gate takes GATE from the tie-high that the mapping names, and the flop that held it keeps its output open. Every
# other spare keeps the rules above.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_driven {net} {
    if {$net eq "NULL"} { return 0 }
    if {[driver_of $net] ne ""} { return 1 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

proc has_load {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
    }
    return 0
}

proc spare_gate_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] getName] eq $::env(SPARE_CLOCK_GATE)} { return $driver }
        if {[kind [$driver getMaster]] ne "buffer"} { return "" }
        set net [[$driver findITerm [lindex [pin_names [$driver getMaster] INPUT] 0]] getNet]
    }
    return ""
}

# Antenna diodes on the clock nets are not sinks.
proc clock_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            if {[kind [$inst getMaster]] eq "buffer"} {
                lappend queue {*}[output_nets $inst]
            } else {
                lappend found $inst
            }
        }
    }
    return $found
}

set spare_problems {}
foreach name {SPARE_GATES SPARE_FLOPS SPARE_TIE_FANOUT MACRO_HALO SPARE_CLOCK_GATE SPARE_GATE_CLUSTERS} {
    if {![info exists ::env($name)]} { lappend spare_problems "no setting $name" }
}
set held [dict create]
set spare_kinds [dict create gates 0 flops 0 ties 0 highs 0 clock_gates 0]
set used_kinds [dict create]
set used_clusters [dict create]
dict for {name master} $used_spares {
    if {[regexp {^(spare_r[0-9]+_c[0-9]+)_} $name -> cluster]} { dict set used_clusters $cluster 1 }
}
set unlisted [expr {$change ? ", which the mapping does not list" : ""}]
set seen [dict create]
set settings_missing [llength $spare_problems]
lappend spare_problems {*}$mapping_problems
if {!$settings_missing} {
    set mix [dict create]
    foreach {master count} [concat $::env(SPARE_GATES) $::env(SPARE_FLOPS)] { dict incr mix $master $count }
    set barred {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] eq "NULL"} { lappend barred [rect_um [$blockage getBBox]] }
    }
    set halo $::env(MACRO_HALO)
    foreach inst $macro_insts {
        lassign [rect_um [$inst getBBox]] x1 y1 x2 y2
        lappend barred [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {![regexp {^(spare_r[0-9]+_c[0-9]+)_} $name -> cluster]} {
            lappend spare_problems "$name names no grid point"
            continue
        }
        set master [$inst getMaster]
        set box [rect_um [$inst getBBox]]
        foreach area $barred {
            if {[overlaps $box $area]} { lappend spare_problems "$name in [show $area]" }
        }

        # Tie-high beside each gate
        if {[$master getName] eq "sg13g2_tiehi"} {
            dict incr spare_kinds highs
            set gate [$block findInst [regsub {_high$} $name _gate]]
            set net [[$inst findITerm L_HI] getNet]
            if {$gate ne "NULL" && [dict exists $opened [$gate getName]] && [lindex [dict get $opened [$gate getName]] 0] eq $name} {
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
                if {$net eq "NULL" || [[$gate findITerm GATE] getNet] ne $net} {
                    lappend spare_problems "$name does not drive the GATE of its opened gate"
                } elseif {$loads > $::env(SPARE_TIE_FANOUT)} {
                    lappend spare_problems "$name ties $loads inputs"
                }
            } elseif {$net ne "NULL"} {
                lappend spare_problems "$name drives a net$unlisted"
            }
            if {$gate eq "NULL" || [$gate getOrigin] ne [list [expr {[lindex [$inst getOrigin] 0] - [[$gate getMaster] getWidth]}] [lindex [$inst getOrigin] 1]]} {
                lappend spare_problems "$name is not beside a clock gate"
            }
            continue
        }

        # Spare clock gates
        if {[$master getName] eq $::env(SPARE_CLOCK_GATE)} {
            dict incr spare_kinds clock_gates
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net eq "NULL" || [clock_port $clock_net] ne "clk"} { lappend spare_problems "$name/CLK is not on clk" }
            set gated [[$inst findITerm GCLK] getNet]
            set clocked [expr {$gated eq "NULL" ? {} : [clock_sinks $gated]}]
            set enable [[$inst findITerm GATE] getNet]
            if {[dict exists $opened $name]} {
                dict set seen $name 1
                lassign [dict get $opened $name] high holder
                set driver [driver_of $enable]
                if {$driver eq "" || [plain [$driver getName]] ne $high || [[$driver getMaster] getName] ne "sg13g2_tiehi"} {
                    lappend spare_problems "$name/GATE is not on the tie-high $high that the mapping names"
                }
                set holder_inst [$block findInst $holder]
                if {$holder_inst eq "NULL" || $holder_inst ni $clocked} {
                    lappend spare_problems "$name does not clock the flop $holder that held it"
                } elseif {[has_load [[$holder_inst findITerm Q] getNet]]} {
                    lappend spare_problems "$holder/Q is not open after its gate was opened"
                }
            } else {
                set holder [driver_of $enable]
                if {$holder eq "" || [kind [$holder getMaster]] ne "scan" || $holder ni $clocked \
                        || [llength [$enable getITerms]] != 2} {
                    lappend spare_problems "$name/GATE is not held by a flop that it clocks"
                } elseif {[set reset [driver_of [[$holder findITerm RESET_B] getNet]]] eq "" || ![string match spare_*_tie* [$reset getName]]} {
                    lappend spare_problems "$name/GATE is held by a flop out of reset"
                }
            }
            set others [lmap flop $clocked {expr {[string match spare_* [$flop getName]] && [kind [$flop getMaster]] eq "scan" ? [continue] : $flop}}]
            if {[llength $others]} { lappend spare_problems "$name clocks [[lindex $others 0] getName]" }
            if {[llength $clocked] > 2 * $::env(SPARE_GATE_CLUSTERS)} { lappend spare_problems "$name clocks [llength $clocked] flops" }
            continue
        }

        # Tie-low cells
        if {[$master getName] eq "sg13g2_tielo"} {
            dict incr spare_kinds ties
            set net [[$inst findITerm L_LO] getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
            set fewest [expr {[dict exists $used_clusters $cluster] ? 0 : 1}]
            if {$loads < $fewest || $loads > $::env(SPARE_TIE_FANOUT)} { lappend spare_problems "$name ties $loads inputs" }
            continue
        }

        # Gates and flops
        dict incr held [list $cluster [$master getName]]
        set flop [expr {[kind $master] eq "scan"}]
        dict incr spare_kinds [expr {$flop ? "flops" : "gates"}]
        if {[dict exists $used_spares $name]} {
            dict set seen $name 1
            dict incr used_kinds [$master getName]
            if {[dict get $used_spares $name] ne [$master getName]} {
                lappend spare_problems "$name is [$master getName], not [dict get $used_spares $name] as the mapping says"
            }
            set driving 0
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {[has_load $net]} { set driving 1 }
                } elseif {[$iterm isInputSignal] && $pin eq "CLK"} {
                    set gate [spare_gate_of $net]
                    if {$gate eq "" || [clock_port $net] ne "clk"} {
                        lappend spare_problems "$name/CLK is not behind a spare clock gate on clk"
                    } elseif {![dict exists $opened [$gate getName]]} {
                        lappend spare_problems "$name/CLK is behind [$gate getName], which the mapping does not open"
                    }
                } elseif {[$iterm isInputSignal] && ![is_driven $net]} {
                    lappend spare_problems "$name/$pin is open"
                }
            }
            if {!$driving} { lappend spare_problems "$name is in the mapping but drives no load" }
            if {$flop} {
                if {![dict exists $on_chain $name]} {
                    lappend spare_problems "$name is on no chain"
                } elseif {![dict exists $scan_places $name]} {
                    lappend spare_problems "$name is on chain [dict get $on_chain $name], which the mapping does not say"
                } else {
                    lassign [dict get $scan_places $name] chain before
                    set after [expr {[dict exists $next_on_chain $name] ? [dict get $next_on_chain $name] : "scan_out"}]
                    if {[dict get $on_chain $name] != $chain || $after ne $before} {
                        lappend spare_problems "$name is on chain [dict get $on_chain $name] before $after, not on chain $chain before $before"
                    }
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ![string match spare_*_enable [$net getName]]} { lappend spare_problems "$name/$pin drives [$net getName]$unlisted" }
            } elseif {[$iterm isInputSignal] && $pin eq "CLK"} {
                if {[spare_gate_of $net] eq "" || [clock_port $net] ne "clk"} {
                    lappend spare_problems "$name/CLK is not behind a spare clock gate on clk"
                }
            } elseif {[$iterm isInputSignal]} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [string match ${cluster}_tie* [[$driver getInst] getName]]} { set tied 1 }
                    }
                }
                if {!$tied} { lappend spare_problems "$name/$pin is not tied in its cluster$unlisted" }
            }
        }
        if {[dict exists $on_chain $name]} { lappend spare_problems "$name on chain [dict get $on_chain $name]$unlisted" }
    }
    foreach name [concat [dict keys $used_spares] [dict keys $opened]] {
        if {![dict exists $seen $name]} { lappend spare_problems "$name of the mapping is no spare of its kind in the layout" }
    }
    set clusters [lsort -unique [lmap key [dict keys $held] {lindex $key 0}]]
    foreach cluster $clusters {
        set masters [lsort -unique [concat [dict keys $mix] [lmap key [dict keys $held] {
            expr {[lindex $key 0] eq $cluster ? [lindex $key 1] : [continue]}
        }]]]
        foreach master $masters {
            set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
            set found [expr {[dict exists $held [list $cluster $master]] ? [dict get $held [list $cluster $master]] : 0}]
            if {$found != $want} { lappend spare_problems "$cluster holds $found $master, not $want" }
        }
    }
    if {![llength $clusters]} { lappend spare_problems "no spare clusters" }
    if {[dict get $spare_kinds highs] != [dict get $spare_kinds clock_gates]} {
        lappend spare_problems "[dict get $spare_kinds clock_gates] spare clock gates and [dict get $spare_kinds highs] tie-high cells"
    }
}
set use ""
if {$change} {
    set counts [lmap master [lsort [dict keys $used_kinds]] {format "%d %s" [dict get $used_kinds $master] $master}]
    set use [format ", used by the change %d (%s) behind %d opened gate%s" [tcl::mathop::+ 0 {*}[dict values $used_kinds]] \
        [join $counts {, }] [dict size $opened] [expr {[dict size $opened] == 1 ? "" : "s"}]]
}
report [expr {![llength $spare_problems]}] spare-cells \
    [expr {[llength $spare_problems] ? "[llength $spare_problems] faults, such as [join [lrange $spare_problems 0 3] {; }]$use" : [format "%d clusters, %d gates, %d flops, %d tie cells, %d clock gates with their tie-high, none in the keep-out, a halo or a channel%s" [llength $clusters] [dict get $spare_kinds gates] [dict get $spare_kinds flops] [dict get $spare_kinds ties] [dict get $spare_kinds clock_gates] $use]}]

# REVISION TIE PAIRS
# Each bit's driving tie (u_value) and its opposite (u_opposite) must share a row, at most one cell width apart. The
# opposite's output stays open, unless a metal change swaps the pair, which its mapping then lists.
proc output_loaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [has_load [$iterm getNet]]} { return 1 }
    }
    return 0
}

set pair_problems {}
set pairs 0
set swaps_found {}
if {![info exists ::env(REVISION_PAIRS)]} { lappend pair_problems "no setting REVISION_PAIRS" }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *revision*u_value $name]} continue
    incr pairs
    set opposite [$block findInst [string range $name 0 end-7]u_opposite]
    if {$opposite eq "NULL"} {
        lappend pair_problems "$name has no u_opposite"
        continue
    }
    lassign [rect_um [$inst getBBox]] ax1 ay1 ax2 ay2
    lassign [rect_um [$opposite getBBox]] bx1 by1 bx2 by2
    set gap [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    if {abs($ay1 - $by1) > 0.01 || $gap > $bx2 - $bx1 + 0.01} {
        lappend pair_problems [format "%s is %.2f um from its u_opposite, rows at %.2f and %.2f" $name $gap $ay1 $by1]
    }
    set driving $inst
    set idle $opposite
    foreach pair $swapped {
        if {[string first "$pair." [plain $name]] == 0} {
            lappend swaps_found $pair
            set driving $opposite
            set idle $inst
        }
    }
    if {![output_loaded $driving] || [output_loaded $idle]} {
        set loaded [lmap tie [list $inst $opposite] {expr {[output_loaded $tie] ? [lindex [split [$tie getName] .] end] : [continue]}}]
        lappend pair_problems "[plain [string range $name 0 end-8]] is read from [expr {[llength $loaded] ? [join $loaded { and }] : {neither tie}}], not from [lindex [split [$driving getName] .] end] alone"
    }
}
foreach pair $swapped {
    if {$pair ni $swaps_found} { lappend pair_problems "$pair of the mapping is no revision pair" }
}
if {[info exists ::env(REVISION_PAIRS)] && $pairs != $::env(REVISION_PAIRS)} {
    lappend pair_problems "$pairs revision pairs, not $::env(REVISION_PAIRS)"
}
report [expr {![llength $pair_problems]}] revision-pairs \
    [expr {[llength $pair_problems] ? [join [lrange $pair_problems 0 3] "; "] : "$pairs revision pairs, each u_opposite beside its u_value, [llength $swaps_found] swapped"}]

# ROUTING LAYERS
# Flow settings, then the DEF's pins and wires
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set root [file dirname [file dirname [file normalize [info script]]]]
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [glob -nocomplain $root/flow/*.mk $root/flow/*.tcl]}]
set texts {}
set assignments [dict create]
foreach file $settings {
    set handle [open $file]
    set text [read $handle]
    close $handle
    dict set texts [file tail $file] $text
    foreach {- name value} [regexp -all -inline -line {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $text] {
        dict set assignments $name $value
    }
}
set ranges {}
dict for {file text} $texts {
    foreach {- value} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
        if {[regexp {^\$(?:::)?(?:env\()?(\w+)\)?$} $value -> name] && [dict exists $assignments $name]} {
            set value [dict get $assignments $name]
        }
        if {[regexp {^\{?(\w+)-(\w+)\}?$} $value -> low high]} {
            lappend ranges [list $low $high $file]
        } else {
            lappend ranges [list $value $value $file]
        }
    }
    foreach {- low} [regexp -all -inline -line {^\s*(?:export\s+)?MIN_ROUTING_LAYER\s*[:?]?=\s*(\w+)} $text] {
        lappend ranges [list $low "" $file]
    }
    foreach {- high} [regexp -all -inline -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\w+)} $text] {
        lappend ranges [list "" $high $file]
    }
}
set layer_problems {}
set tops {}
foreach range $ranges {
    lassign $range low high file
    if {$low ne "" && $low ni $allowed} { lappend layer_problems "$file starts signals at $low" }
    if {$high ne ""} {
        lappend tops $high
        if {$high ne "Metal5"} { lappend layer_problems "$file ends signals at $high" }
    }
}
if {![llength $tops]} { lappend layer_problems "no signal layer range in [join [lmap file $settings {file tail $file}] {, }]" }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed} { lappend layer_problems "[$bterm getName] on $layer" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            if {$layer ni $allowed} { lappend layer_problems "[$net getName] on $layer" }
        }
    }
}
report [expr {![llength $layer_problems]}] routing-layers \
    [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 4] "; "] : "signals on [join [lsort -unique [lmap range $ranges {join [lrange $range 0 1] -}]] {, }] in [join [lsort -unique [lmap range $ranges {lindex $range 2}]] {, }], none above Metal5 in the DEF"}]

exit [expr {$failures ? 1 : 0}]
