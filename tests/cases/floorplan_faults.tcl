proc find_one {block pattern} {
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { return $inst }
    }
    error "no instance matches $pattern"
}

proc keepout_centre {block} {
    set die [$block getDieArea]
    list [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * 2 / 3}] [expr {([$die yMin] + [$die yMax]) / 2}]
}

proc move_pin {block name x y} {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
}

proc route_across {block net layer x1 y1 x2 y2} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

proc scan_flops {block} {
    lmap inst [$block getInsts] {
        expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL" ? $inst : [continue]}
    }
}

# Lines of a metal change's mapping, split into words
proc mapping {kind} {
    set handle [open $::env(SPARE_MAPPING)]
    set lines [split [read $handle] "\n"]
    close $handle
    lmap line $lines {
        set fields [regexp -all -inline {\S+} $line]
        expr {[lindex $fields 0] eq $kind ? $fields : [continue]}
    }
}

proc used_spare {block kind} {
    foreach fields [mapping spare] {
        set flop [string match *dfr* [lindex $fields 2]]
        if {$flop == ($kind eq "flop")} { return [$block findInst [lindex $fields 1]] }
    }
    error "no used spare $kind in the mapping"
}

# Tie and spare nets are dont_touch, which is lifted for the fault.
proc rewire {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    if {$net ne ""} {
        $net setDoNotTouch 0
        $iterm connect $net
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

if {[info exists ::env(LEFS)]} {
    set lefs $::env(LEFS)
} else {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach size {256x64 256x48 256x16} { lappend lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef }
}
foreach lef $lefs { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [keepout_centre $block] centre_x centre_y

switch $::env(FAULT) {
    macro_turned {
        set macro [find_one $block {(^|\W)u_mv2(\W|$)}]
        $macro setPlacementStatus PLACED
        $macro setOrient R0
        $macro setPlacementStatus FIRM
    }
    keepout_cell {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} break
        }
        $inst setLocation $centre_x $centre_y
    }
    keepout_strap {
        set net [$block findNet VSS]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block VSS]
            $net setSigType GROUND
        }
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer Metal1] [expr {$centre_x - 300 * $dbu}] [expr {$centre_y - 150}] \
            [expr {$centre_x + 300 * $dbu}] [expr {$centre_y + 150}] FOLLOWPIN
    }
    keepout_open {
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "Metal2" && [$box xMin] < $centre_x && [$box xMax] > $centre_x} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }
    keepout_wire {
        set net [[[lindex [scan_flops $block] 0] findITerm SCD] getNet]
        route_across $block $net Metal2 $centre_x [expr {$centre_y - 300 * $dbu}] $centre_x [expr {$centre_y + 300 * $dbu}]
    }
    wire_above_metal5 {
        set net [[[lindex [scan_flops $block] 0] findITerm SCD] getNet]
        route_across $block $net TopMetal1 [expr {$centre_x - 500 * $dbu}] [expr {$centre_y + 400 * $dbu}] \
            [expr {$centre_x - 500 * $dbu}] [expr {$centre_y + 500 * $dbu}]
    }
    utilization_high {
        set master [[ord::get_db] findMaster sg13g2_buf_16]
        set core [$block getCoreArea]
        for {set i 0} {$i < 2000} {incr i} {
            set inst [odb::dbInst_create $block $master "selftest_extra_$i"]
            $inst setLocation [$core xMin] [$core yMin]
            $inst setPlacementStatus PLACED
        }
    }
    pin_below_band {
        move_pin $block entropy_req_valid [[$block getDieArea] xMin] [expr {[[$block getDieArea] yMin] + 200 * $dbu}]
    }
    pin_wrong_edge {
        move_pin $block s_axi_awvalid [[$block getDieArea] xMin] [expr {[[$block getDieArea] yMax] - 100 * $dbu}]
    }
    chain_broken {
        set flops [scan_flops $block]
        [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SCD] disconnect
    }
    spare_in_channel {
        set spare [find_one $block {^spare_r[0-9]+_c[0-9]+_nand2_0$}]
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft] && [[$blockage getBBox] xMin] < $centre_x && [[$blockage getBBox] xMax] > $centre_x} {
                $spare setPlacementStatus PLACED
                $spare setLocation [expr {[[$blockage getBBox] xMin] + 2 * $dbu}] $centre_y
            }
        }
    }
    spare_removed {
        odb::dbInst_destroy [find_one $block {^spare_r[0-9]+_c[0-9]+_a21oi_0$}]
    }
    gate_enable_tied {
        set gate [find_one $block {^clockgate}]
        set tie [[$block findInst [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}] 0]] findITerm L_LO]
        [$gate findITerm SCE] disconnect
        [$gate findITerm SCE] connect [$tie getNet]
    }
    spare_free_running {
        set flop [find_one $block {^spare_r[0-9]+_c[0-9]+_flop_1$}]
        set clock [[$block findBTerm clk] getNet]
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $clock
    }
    spare_tied_enable {
        set gate [find_one $block {^spare_r[0-9]+_c[0-9]+_gate$}]
        set cluster [regsub {_gate$} [$gate getName] {}]
        set tie [[$block findInst ${cluster}_tie0] findITerm L_LO]
        [$tie getNet] setDoNotTouch 0
        [$gate findITerm GATE] disconnect
        [$gate findITerm GATE] connect [$tie getNet]
    }
    revision_apart {
        set opposite [find_one $block {revision_bits.*u_opposite$}]
        $opposite setPlacementStatus PLACED
        $opposite setLocation [expr {[lindex [$opposite getLocation] 0] + 50 * $dbu}] [lindex [$opposite getLocation] 1]
    }
    chain_mixed {
        foreach inst [scan_flops $block] {
            set source [[[$inst findITerm SCD] getNet] getITerms]
            set previous [lmap iterm $source { expr {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL" ? [$iterm getInst] : [continue]} }]
            if {[llength $previous]} break
        }
        foreach {flop port} [list [lindex $previous 0] clk $inst axi_aclk] {
            set clock_pin [$flop findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [[$block findBTerm $port] getNet]
        }
    }

    used_output_open {
        rewire [output_of [used_spare $block gate]] ""
    }
    used_input_open {
        set gate [used_spare $block gate]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} break
        }
        rewire $iterm ""
    }
    used_flop_off_chain {
        set flop [$block findInst [lindex [lindex [mapping scan] 0] 1]]
        set chain_in [[$flop findITerm SCD] getNet]
        foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
        }
        rewire [$flop findITerm SCD] ""
        rewire $next $chain_in
    }
    used_flop_closed_gate {
        set flop [used_spare $block flop]
        set opened [lmap fields [mapping opened] {lindex $fields 1}]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_r[0-9]+_c[0-9]+_gate$} [$inst getName]] && [$inst getName] ni $opened} { set gate $inst }
        }
        rewire [$flop findITerm CLK] [[$gate findITerm GCLK] getNet]
    }
    gate_closed {
        lassign [lindex [mapping opened] 0] - gate high holder
        set net [odb::dbNet_create $block selftest_enable]
        rewire [[$block findInst $gate] findITerm GATE] $net
        rewire [[$block findInst $holder] findITerm Q] $net
    }
    holder_driving {
        lassign [lindex [mapping opened] 0] - gate high holder
        set net [odb::dbNet_create $block selftest_holder]
        rewire [[$block findInst $holder] findITerm Q] $net
        rewire [[$block findInst [regsub {_flop_0$} $holder _nor2_0]] findITerm A] $net
    }
    unused_spare_wired {
        set used [lmap fields [mapping spare] {lindex $fields 1}]
        foreach inst [$block getInsts] {
            if {[string match spare_*_nor2_0 [$inst getName]] && [$inst getName] ni $used} break
        }
        rewire [output_of $inst] [odb::dbNet_create $block selftest_spare]
    }
    revision_unlisted {
        set swapped [lmap fields [mapping revision] {lindex $fields 1}]
        foreach value [$block getInsts] {
            set name [string map {\\ {}} [$value getName]]
            if {[regexp {^(.*revision_bits\[[0-9]+\])\..*u_value$} $name -> pair] && $pair ni $swapped} break
        }
        set opposite [$block findInst [string range [$value getName] 0 end-7]u_opposite]
        set net [[output_of $value] getNet]
        rewire [output_of $value] ""
        rewire [output_of $opposite] $net
    }
    used_enable_tied {
        set flop [used_spare $block flop]
        regexp {^(spare_r[0-9]+_c[0-9]+)_} [$flop getName] -> cluster
        rewire [$flop findITerm SCE] [[[$block findInst ${cluster}_tie0] findITerm L_LO] getNet]
    }
    default {
        error "no fault $::env(FAULT)"
    }
}

write_def $::env(OUT)
