source flow/load.tcl
source flow/margins.tcl

# slow and fast corners
# Setup is repaired at SS and hold at FF in one session.
read_slow_fast_liberty

read_db build/stitch/stitch.odb
read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_net [[$block findBTerm core_clk] getNet]
set mgmt_net [[$block findBTerm mgmt_clk] getNet]

# sram clock pins off the tree
# The tree builder would put the macros on a tree of their own and clock them well ahead of the
# registers. They are taken off here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}

# clock gates
# Synthesis maps every gate to the wrapper's ICGx1 in RVT. On route-5 the register bridge's gate
# drove 23 registers at 150 ps, the latest branch of the tree, and every other branch was padded
# to it. The gates take the clock buffers' Vt and the strongest plain drive, whose clock pin load
# is the same.
set gate_master [$db findMaster [lindex [lsort -dictionary [lsearch -all -inline -regexp $kit(clock_cells) {^BUFx[0-9]+f_}]] end]]
set gate_master [$db findMaster [string map {BUFx16f ICGx5} [$gate_master getName]]]
if {$gate_master eq "NULL"} { error "cts: no ICGx5 of the clock buffers' Vt" }
set resized_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr resized_gates
    }
}
puts "clock gates: $resized_gates set to [$gate_master getName]"

# macro rows
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_low [$core yMax]
set pair_low [$core yMax]
set pair_high [$core yMin]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] > $middle_y} {
        set north_low [expr {min($north_low, [$box yMin])}]
    } elseif {[$box yMax] > $middle_y} {
        set pair_low [expr {min($pair_low, [$box yMin])}]
        set pair_high [expr {max($pair_high, [$box yMax])}]
    }
}

# Clock buffers go on the centre line. Where a macro covers it, a buffer moves to the centre of
# the nearest channel, since the legalizer would otherwise push it around the macro.
set halo [expr {2 * $dbu}]
set buffer_master [$db findMaster [lindex [lsort -dictionary [lsearch -all -inline -regexp $kit(clock_cells) {^BUFx[0-9]+f_}]] end]]
proc place_clock_buffer {inst y} {
    global block core srams halo center_x
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    set free [list [list [$core xMin] [$core xMax]]]
    foreach sram $srams {
        set box [$sram getBBox]
        if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
        set blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        set pieces {}
        foreach span $free {
            lassign $span low high
            if {[lindex $blocked 0] > $low} { lappend pieces [list $low [expr {min($high, [lindex $blocked 0])}]] }
            if {[lindex $blocked 1] < $high} { lappend pieces [list [expr {max($low, [lindex $blocked 1])}] $high] }
        }
        set free $pieces
    }
    set x $center_x
    set best 1e30
    foreach span $free {
        lassign $span low high
        if {$high - $low < [[$inst getMaster] getWidth]} continue
        set candidate [expr {$center_x < $low ? ($low + $high) / 2 : ($center_x > $high ? ($low + $high) / 2 : $center_x)}]
        if {abs($candidate - $center_x) < $best} {
            set best [expr {abs($candidate - $center_x)}]
            set x $candidate
        }
    }
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc add_clock_buffer {name driver master y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver
    [$inst findITerm Y] connect $net
    place_clock_buffer $inst $y
    return $net
}

# trunk from the pin to the root
# The trunk runs down the centre line, with a buffer in the north band, one below the north macros,
# one above the local-receive pair and the root between the pair.
set sinks [$core_net getITerms]
set clock_pin [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clearance [expr {3 * $dbu}]
set driver $core_net
set count 0
foreach y [list [expr {[$clock_pin yMin] - $clearance}] [expr {$north_low - $clearance}] \
               [expr {$pair_high + $clearance}] [expr {($pair_low + $pair_high) / 2}]] {
    set driver [add_clock_buffer clock_trunk_[incr count] $driver $buffer_master $y]
}
set root_y [expr {($pair_low + $pair_high) / 2}]

# spine
# The spine is a binary tree folded onto the centre line, so every leaf has the same wire and the
# same buffers from the root. The first half-length is split by a repeater to keep the slew down.
# Leaves are a quarter of a half-length apart.
set half_length [expr {max([$core yMax] - $root_y, $root_y - [$core yMin])}]
set level_nodes [list [list $driver $root_y 0]]
set count 0
foreach {fraction branches} {0.25 2 0.25 1 0.25 2 0.125 2} {
    set step [expr {$fraction * $half_length}]
    set next_nodes {}
    foreach node $level_nodes {
        lassign $node net y direction
        set directions [expr {$branches == 2 ? {-1 1} : [list $direction]}]
        foreach side $directions {
            set child_y [expr {$y + $side * $step}]
            set child_net [add_clock_buffer clock_spine_[incr count] $net $buffer_master $child_y]
            lappend next_nodes [list $child_net $child_y $side]
        }
    }
    set level_nodes $next_nodes
}

# input port registers
# Registers behind the PCS and framer inputs hang on taps of their own, balanced ahead of the
# other branches. Their inputs have a minimum delay of 0 from the mean clock arrival, so an early
# register needs less hold delay on the port path.
set port_registers {}
set port_inputs [get_ports {pcs_rx_* pcs_tx_ready framer_rx_* framer_tx_ready}]
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    dict set port_registers [$inst getName] 1
}
puts "input port registers: [dict size $port_registers]"

# taps
# Every leaf gets a register tap, a port tap where input port registers fall in its band, and a
# gate tap where clock gates do. Gated and port branches are timed apart from the register
# branches and balanced after the tree is built.
set leaf_bands {}
foreach sink $sinks {
    if {[$sink isOutputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    set nearest 0
    set best 1e30
    for {set index 0} {$index < [llength $level_nodes]} {incr index} {
        set distance [expr {abs([lindex $level_nodes $index 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    set kind register
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
        set kind gate
    } elseif {[dict exists $port_registers [[$sink getInst] getName]]} {
        set kind port
    }
    dict lappend leaf_bands "$nearest $kind" $sink
}
set register_taps {}
set gate_taps {}
set port_taps {}
dict for {key members} $leaf_bands {
    lassign $key index kind
    lassign [lindex $level_nodes $index] net y
    set name [dict get {register clock_tap_ gate clock_gate_tap_ port clock_port_tap_} $kind]$index
    set tap_net [add_clock_buffer $name $net $buffer_master $y]
    foreach sink $members {
        $sink disconnect
        $sink connect $tap_net
    }
    lappend ${kind}_taps [$block findInst $name]
}

# leaves whose band holds no sink are taken out
for {set index 0} {$index < [llength $level_nodes]} {incr index} {
    if {[llength [dict filter $leaf_bands key "$index *"]]} continue
    set net [lindex $level_nodes $index 0]
    set inst [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    puts [format "clock buffer %s %s at %.2f %.2f, %d loads" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}] \
        [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]]
}

# trunk and spine under a spacing rule
# Most of the extracted capacitance of the long trunk and spine wires was coupling to whatever
# signal wire the router put on the next track, and it moved between builds of the same tree
# (route-13 and route-14: clock_trunk_4 39.3 and 28.8 fF, clock_spine_5 isolated at 6.2 fF against
# 10.7 fF estimated). Twice the spacing keeps the next track free on both sides, so every trunk and
# spine wire gets the same kind of neighbour and the estimate errs alike on each branch from the
# root. The rule is the one that the tree builder puts on the root nets of its own trees
# (CTS_NDR_n): twice the spacing on M2 to M7, default widths.
create_ndr -name clock_trunk_spacing -spacing {M2:M7 *2} -width *1
set trunk_rule [$block findNonDefaultRule clock_trunk_spacing]
set ruled_nets 0
foreach net [$block getNets] {
    if {![regexp {^clock_(trunk|spine)_\d+_net$} [$net getName]]} continue
    $net setNonDefaultRule $trunk_rule
    incr ruled_nets
}
if {$ruled_nets == 0} { error "cts: no trunk or spine net for the spacing rule" }
puts "trunk and spine nets under clock_trunk_spacing: $ruled_nets"

# trees below the taps and the gates
set tree_nets [list [$mgmt_net getName]]
foreach inst [concat $register_taps $port_taps $gate_taps] {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
estimate_wires placement
set tree_cells [lsearch -all -inline -regexp $kit(clock_cells) {^BUFx(4|8|12f|16f)_}]
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $tree_cells -root_buf [$buffer_master getName] \
    -sink_clustering_enable -repair_clock_nets

# The tree builder clones a gate whose registers lie in clusters far apart, places the clone
# beside the far cluster and may leave its clock pin open (route-7). On the gate's own clock net
# the clone sat 250 um from its driver and its registers came 50 ps late, so a core clone gets a
# gate tap of its own on the nearest spine leaf, and a management clone joins the net of the
# management tree whose driver is nearest.
proc domain_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set through [[$driver getInst] findITerm CLK]
        if {$through eq "NULL"} { set through [[$driver getInst] findITerm A] }
        if {$through eq "NULL"} break
        set net [$through getNet]
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} continue
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
        error "cts: clone [$inst getName] has an open clock pin and no clocked original"
    }
    set domain [domain_of [[$original findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    if {$domain eq "core_clk"} {
        set nearest -1
        set best 1e30
        for {set index 0} {$index < [llength $level_nodes]} {incr index} {
            if {![llength [dict filter $leaf_bands key "$index *"]]} continue
            set distance [expr {abs([lindex $level_nodes $index 1] - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        set tap [$block findInst clock_gate_tap_$nearest]
        if {$tap eq "NULL"} {
            lassign [lindex $level_nodes $nearest] leaf_net leaf_y
            add_clock_buffer clock_gate_tap_$nearest $leaf_net $buffer_master $leaf_y
            set tap [$block findInst clock_gate_tap_$nearest]
            lappend gate_taps $tap
        }
        set net [[$tap findITerm Y] getNet]
    } elseif {$domain eq "mgmt_clk"} {
        set net $mgmt_net
        set best 1e30
        set pending [list $mgmt_net]
        while {[llength $pending]} {
            set pending [lassign $pending candidate]
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] driver_x driver_y
                    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set net $candidate
                    }
                    continue
                }
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    } else {
        error "cts: clone [$inst getName] is on no known clock"
    }
    [$inst findITerm CLK] connect $net
    puts "clock gate [$inst getName]: clock pin joined to [$net getName]"
}

# leaf buffers to their registers, ahead of the balance, so that it measures their real wires
puts "clock leaf buffers moved to their registers: [move_clock_leaves]"

# Walk a clock net down through buffers and return its register clock pins, the nets that drive
# them and the clock gates met on the way.
proc clock_subtree {net} {
    set registers {}
    set leaves {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set output [[$iterm getInst] findITerm Y]
            if {[$master isBlock]} continue
            if {[string match ICG* [$master getName]]} {
                lappend gates $iterm
            } elseif {$output ne "NULL"} {
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } else {
                lappend registers $iterm
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return [list $registers $leaves $gates]
}

# sram clock pins onto the register tree
# A 25 fF macro pin on a leaf net would make its registers late. Each macro gets a buffer of its
# own, in parallel with the leaf buffer nearest its clock pin, and shares it with the four
# registers of that leaf nearest the pin.
set leaves {}
foreach inst $register_taps {
    lappend leaves {*}[lindex [clock_subtree [[$inst findITerm Y] getNet]] 1]
}
set count 0
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e30
    foreach net $leaves {
        # a leaf whose registers an earlier macro has taken is passed over
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { incr sinks }
        }
        if {$sinks == 0} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set registers {}
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend registers [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm $x $y]
    }
    set registers [lrange [lsort -real -index 0 $registers] 0 3]
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set net [add_clock_buffer clock_sram_[incr count] [[$leaf_buffer findITerm A] getNet] [$leaf_buffer getMaster] 0]
    [$block findInst clock_sram_$count] setLocation {*}[lrange [lindex $registers 0] 2 3]
    foreach entry $registers {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
    }
    $pin connect $net
    puts [format "sram %s on %s beside %s, %d registers" [$inst getName] [$net getName] [$nearest getName] [llength $registers]]
}

# scan chains by leaf
# Stitching orders each chain by location before the tree exists, so neighbours in a chain often
# hang on different leaves, and every such link carries the skew and the derate of two branches
# into its hold check. Each chain keeps its flops and its two ends, and its inner flops are
# grouped by the leaf net that clocks them, the groups in their stitched order.
proc output_pin {flop} {
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$flop getName] has no output"
}

set chain_rows {}
set channel [open build/stitch/chains.txt]
foreach row [split [string trim [read $channel]] \n] {
    if {![regexp {^(\d+) (\d+) (\S+)$} $row -> chain position name]} { error "cts: bad chain line: $row" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cts: chain $chain has no flop $name" }
    dict lappend chain_rows $chain $inst
}
close $channel

set links_before 0
set links_after 0
set relinked 0
set chain_channel [open build/cts/chains.txt w]
dict for {chain flops} $chain_rows {
    set rank 0
    set groups {}
    foreach flop [lrange $flops 1 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list [incr rank] $flop]
    }
    set ordered {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members { incr sum [lindex $member 0] }
        lappend ordered [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set order [concat [lindex $flops 0] {*}[lmap group [lsort -real -index 0 $ordered] {lindex $group 1}] [lindex $flops end]]

    # the last flop stays the last, so no chain ends on a synchronizer's first stage
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} { incr links_before }
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set flop [lindex $order $index]
        set previous [lindex $order [expr {$index - 1}]]
        if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} { incr links_after }
        set net [[output_pin $previous] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
            [output_pin $previous] connect $net
        }
        set input [$flop findITerm SI]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            incr relinked
        }
    }
    set position 0
    foreach flop $order {
        puts $chain_channel "$chain $position [$flop getName]"
        incr position
    }
}
close $chain_channel

# link buffers of the old order left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [string match clock* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        if {$input ne "NULL" && [llength [$input getITerms]] + [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
        incr removed
        set found 1
    }
}
puts "scan chains by leaf: $relinked links changed, links across leaves $links_before before and $links_after after, $removed link buffers removed"

# electrical repair of the new links, as at stitching, since an unbuffered long link also slows
# the functional loads of the flop output it shares
estimate_wires placement
repair_design -max_wire_length $max_wire_length

# port budgets from the built tree
# The SDC finds the registers' mean clock arrival when it is read, so the wires are estimated first.
set ::clock_tree_built 1
estimate_wires placement
read_sdc constraints/penola_fcx_flow.sdc
report_clock_skew

# branch balance
# The taps and the clock gates head branches of different depth. An early branch gets delay
# buffers at its head until its mean register arrival at SS is within half a stage of the latest
# branch. A gate tap is first delayed to its latest gate, then each gate to that one.
set delay_master [$db findMaster [lindex [lsort -dictionary [lsearch -all -inline -regexp $kit(clock_cells) {^BUFx[0-9]+_}]] 0]]
set delay_count 0
proc add_delay {iterm stages} {
    global block delay_master delay_count
    lassign [$iterm getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [$iterm getNet]
        set name clock_delay_[incr delay_count]
        set inst [odb::dbInst_create $block $delay_master $name]
        set delayed [odb::dbNet_create $block ${name}_net]
        $delayed setSigType CLOCK
        $iterm disconnect
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $delayed
        $iterm connect $delayed
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc mean_arrival {registers} {
    global arrivals
    set sum 0.0
    foreach iterm $registers {
        set sum [expr {$sum + [dict get $arrivals [[$iterm getInst] getName]]}]
    }
    return [expr {$sum / [llength $registers]}]
}

# heads: a tap input with its registers, or a gate tap input with its gates
# A port head aims at the target less the lead, which stays inside the 30 ps ahead of the mean
# that the floorplan chapter allows input port registers. Aimed 25 ps ahead, route-12's port
# registers came out between 44.8 ps ahead and 9.9 ps after the mean once extracted, so the lead
# of 15 ps centres that spread on the mean less about 7 ps.
set port_lead 15.0
set heads {}
foreach inst $register_taps {
    lappend heads [list [$inst findITerm A] [lindex [clock_subtree [[$inst findITerm Y] getNet]] 0] 0.0]
}
foreach inst $port_taps {
    lappend heads [list [$inst findITerm A] [lindex [clock_subtree [[$inst findITerm Y] getNet]] 0] $port_lead]
}
set gate_heads {}
foreach inst $gate_taps {
    set gates {}
    foreach iterm [lindex [clock_subtree [[$inst findITerm Y] getNet]] 2] {
        set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
        lappend gates [list $iterm [lindex [clock_subtree $gated_net] 0]]
    }
    lappend gate_heads [list [$inst findITerm A] $gates]
}

proc register_arrivals {} {
    global arrivals
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [get_property $pin arrival_max_rise]
    }
}

# The latest branch sets the target once, so a branch that overshoots by part of a stage does not
# raise it. The stage delay is measured on the stages already added.
set stage_delay 25.0
set added_stages 0
set added_delay 0.0
for {set round 1} {$round <= 5} {incr round} {
    register_arrivals
    set means [lmap head $heads {mean_arrival [lindex $head 1]}]
    set gate_means [lmap head $gate_heads {lmap gate [lindex $head 1] {mean_arrival [lindex $gate 1]}}]
    if {$round == 1} {
        set led_means [lmap head $heads mean $means {expr {$mean + [lindex $head 2]}}]
        set target [tcl::mathfunc::max {*}$led_means {*}[concat {*}$gate_means]]
    } elseif {$added_stages > 0} {
        set stage_delay [expr {max(5.0, $added_delay / $added_stages)}]
    }
    set changes {}
    foreach head $heads mean $means {
        set stages [expr {int(($target - [lindex $head 2] - $mean) / $stage_delay + 0.5)}]
        if {$stages > 0} {
            add_delay [lindex $head 0] $stages
            lappend changes [list [lindex $head 1] $mean $stages]
        }
    }
    foreach head $gate_heads list $gate_means {
        set stages [expr {int(($target - [tcl::mathfunc::max {*}$list]) / $stage_delay + 0.5)}]
        if {$stages > 0} { add_delay [lindex $head 0] $stages }
        foreach gate [lindex $head 1] mean $list {
            set gate_stages [expr {int(($target - $mean) / $stage_delay + 0.5) - $stages}]
            if {$gate_stages > 0} { add_delay [lindex $gate 0] $gate_stages }
            if {$stages + $gate_stages > 0} {
                lappend changes [list [lindex $gate 1] $mean [expr {$stages + max(0, $gate_stages)}]]
            }
        }
    }
    set all_means [concat $means {*}$gate_means]
    puts [format "balance round %d: target %.1f ps, branch means %.1f to %.1f ps, stage %.1f ps, %d branches delayed" \
        $round $target [tcl::mathfunc::min {*}$all_means] [tcl::mathfunc::max {*}$all_means] $stage_delay [llength $changes]]
    if {[llength $changes] == 0} break
    estimate_wires placement
    register_arrivals
    foreach change $changes {
        lassign $change registers before stages
        set added_delay [expr {$added_delay + [mean_arrival $registers] - $before}]
        incr added_stages $stages
    }
}
report_clock_skew

# trial global route
# Repair after the tree runs on global-route parasitics. On the placement estimate, links between
# clock leaves lost up to 43 ps of FF hold to the global route (route-16), so the tree stage's hold
# margin had to buffer every scan link.
set_global_routing_layer_adjustment $kit(min_layer)-$kit(max_layer) 0.25
pin_access
global_route -congestion_iterations 50
estimate_wires global_routing
read_sdc constraints/penola_fcx_flow.sdc
report_stage_slack "cts before repair"

# repair after the tree
repair_design -slew_margin $margin(cts,slew) -cap_margin $margin(cts,slew) -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $margin(cts,setup) -repair_tns 100 -skip_gate_cloning
# Hold repair keeps only the setup slack that it is given. Without -setup_margin it spent the
# margin that setup repair had just made (route-13: 41.7 ps after setup repair, 2.5 ps after hold).
repair_hold_by_class $margin(cts,leaf_hold) $margin(cts,hold) $margin(cts,setup)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_wires global_routing
check_clock_pins "cts"
write_db build/cts/cts.odb

# reports
report_clock_skew
foreach corner {ss ff} {
    report_clock_latency -clocks {core_clk mgmt_clk} -scenes $corner
}
report_stage_slack cts
report_tns -max
report_tns -min
report_design_area
