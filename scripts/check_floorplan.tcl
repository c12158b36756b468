set odb_file build/place/place.odb
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
    set odb_file $::env(CHECK_FLOORPLAN_ODB)
}
if {[catch {
    if {![file readable $odb_file]} { error "cannot read $odb_file" }
    read_db $odb_file
    source build/kit/kit.tcl
} message]} {
    puts "FAIL input: $message"
    puts "0 passed, 1 failed"
    exit 1
}

set passed 0
set failed 0
proc verdict {name problems} {
    global passed failed
    if {[llength $problems]} {
        incr failed
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] { puts "  $problem" }
        if {[llength $problems] > 20} { puts "  ... [expr {[llength $problems] - 20}] more" }
    } else {
        incr passed
        puts "pass $name"
    }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        lappend cells $inst
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
set problems {}
set utilization [expr {$cell_area / $core_area}]
if {$utilization < 0.45 || $utilization > 0.62} {
    lappend problems [format "utilization %.1f%% is not near the 50%% start" [expr {100 * $utilization}]]
}
set aspect [expr {$die_height / $die_width}]
if {$aspect < 8.0 || $aspect > 12.0} {
    lappend problems [format "aspect %.1f:1 (north to south) is not about 10:1" $aspect]
}
puts [format "  die %.2f x %.2f um, utilization %.1f%%, aspect %.1f" $die_width $die_height \
    [expr {100 * $utilization}] $aspect]
verdict outline $problems

# macro keep-outs
# Each SRAM keeps a 2 um halo free of cells, a channel of at least 10 um to its neighbours, and
# clear of the 12 um band along the north edge.
set halo 2.0
set channel 10.0
set north_band 12.0
set problems {}
if {[llength $macros] != 8} {
    lappend problems "[llength $macros] macros, expected 8"
}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed]} { lappend problems "[$macro getName] is not fixed" }
    if {[um [$box yMax]] > [um [$core yMax]] - $north_band + 0.01} {
        lappend problems "[$macro getName] enters the north band"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {[um $gap_y] < 0 && [um $gap_x] < $channel} {
            lappend problems "[$macro getName] and [$other getName] are [format %.2f [um $gap_x]] um apart"
        }
    }
}
set keep_out {}
foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr {round(($halo - 0.01) * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$macro getName]]
}
foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $keep_out {
        lassign $zone x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend problems "[$inst getName] lies within the halo of $name"
        }
    }
}
verdict macro_keep_outs $problems

# macro orientation
# The signal pins of each SRAM must face a channel (the free side is at least 10 um wide), and
# its address end must face the middle of the strip.
set problems {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
    set box [$macro getBBox]
    set pin_x {}
    set address_y 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend pin_x $x
        if {[[$iterm getMTerm] getName] eq "addr_in\[0\]"} { set address_y $y }
    }
    set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    set side [expr {$mean_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    set free [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
            set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
            set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
        }
    }
    if {[um $free] < $channel} {
        lappend problems "[$macro getName] ([$macro getOrient]) has its pins on the $side side facing [format %.2f [um $free]] um"
    }
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set toward_middle [expr {($middle - $center_y) * ($address_y - $center_y) >= 0}]
    if {abs($center_y - $middle) > 10 * $dbu && !$toward_middle} {
        lappend problems "[$macro getName] ([$macro getOrient]) has its address end away from the middle"
    }
}
verdict macro_orientation $problems

# ports
# PCS pins on the west edge and framer pins on the east edge, each in the middle half. The register
# port, clocks, resets and scan pins are on the north edge.
set problems {}
set middle_low [expr {[$die yMin] + [$die dy] / 4}]
set middle_high [expr {[$die yMin] + 3 * [$die dy] / 4}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    switch -glob $name {
        pcs_* { set edge west }
        framer_* { set edge east }
        default { set edge north }
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $edge ni $edges} {
        lappend problems "$name is not on the $edge edge"
        continue
    }
    if {$edge in {west east}} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $middle_low || $y > $middle_high} {
            lappend problems "$name is outside the middle half of the $edge edge"
        }
    }
}
verdict ports $problems

# scan
# Before stitching, every flop must be a scan flop except the reset synchronizers, whose
# asynchronous flops have no scan twin. Once chains exist, none may hold more than 500 flops.
set problems {}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        if {![string match DFFASR* $master] || ![regexp {_reset\.stage} [$inst getName]]} {
            lappend problems "[$inst getName] ($master) is a plain flop"
        }
    }
}
if {![llength $scan_flops]} {
    lappend problems "no scan flops"
}

# A link may pass buffers and inverters that the stitching and repair added, and the net of a flop
# output also feeds its logic. The next scan input is searched through single-input cells.
proc next_scan_input {net visited} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set following {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
                if {[llength $inputs] != 1 || [$inst isBlock]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend following [$output getNet] }
                }
            }
        }
        set nets $following
    }
    return NULL
}

set chains 0
set ports 0
set chained 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    incr ports
    set net [$bterm getNet]
    set length 0
    set visited {}
    while {$net ne "NULL"} {
        set scan_input [next_scan_input $net $visited]
        if {$scan_input eq "NULL"} break
        set flop [$scan_input getInst]
        dict set visited [$flop getName] 1
        incr length
        set net "NULL"
        foreach output [$flop getITerms] {
            if {[$output isOutputSignal]} { set net [$output getNet] }
        }
    }
    if {$length} { incr chains }
    incr chained $length
    if {$length > 500} {
        lappend problems "chain from [$bterm getName] holds $length flops"
    }
}
if {$chains && $chains != $ports} {
    lappend problems "$chains of $ports scan inputs lead to a chain"
}
if {$chains && $chained != [llength $scan_flops]} {
    lappend problems "$chained of [llength $scan_flops] scan flops lie on a chain from a scan input"
}
puts "  [llength $scan_flops] scan flops, $chains chains stitched"
verdict scan $problems

# routing layers
# Signals and clocks stay on M2 to M7, by the flow's setting, on the ports and on every routed wire.
set problems {}
set tech [[ord::get_db] getTech]
set allowed {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    lappend allowed [[$tech findRoutingLayer $level] getName]
}
if {[lindex $allowed 0] ne "M2" || [lindex $allowed end] ne "M7"} {
    lappend problems "the flow routes signals on [lindex $allowed 0] to [lindex $allowed end], not M2 to M7"
}
if {$kit(min_layer) ne "M2" || $kit(max_layer) ne "M7"} {
    lappend problems "the kit set-up allows $kit(min_layer) to $kit(max_layer)"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed} { lappend problems "port [$bterm getName] is on $layer" }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} continue
        set layer [[$decoder getLayer] getName]
        if {$layer ni $allowed} {
            lappend problems "net [$net getName] is routed on $layer"
            break
        }
    }
}
verdict routing_layers $problems

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
