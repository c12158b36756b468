source flow/load.tcl
source flow/margins.tcl
read_corner_liberty SS
read_db build/place/place.odb
read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_pin {flop} {
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$flop getName] has no output"
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {!$chain_count} { error "no scan_in ports" }
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} { error "no scan_out\[$chain\]" }
}

# clock domain of every scan flop
# The clock pin is traced back through buffers, inverters and clock gates (CLK pin) to an input
# port. Anything else on the way stops the stage, because the chain's domain would be a guess.
set domain_of_net {}
set domains {}
set left_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        if {[string match DFF* [[$inst getMaster] getName]]} { lappend left_out [$inst getName] }
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "[$inst getName] is already stitched" }

    set net [[$inst findITerm CLK] getNet]
    set visited {}
    set domain ""
    while {$domain eq ""} {
        if {$net eq "NULL"} { error "[$inst getName] has an open clock path" }
        set name [$net getName]
        if {[dict exists $domain_of_net $name]} {
            set domain [dict get $domain_of_net $name]
            break
        }
        lappend visited $name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set domain [$bterm getName] }
        }
        if {$domain ne ""} break

        set source [net_driver $net]
        if {$source eq "NULL"} { error "clock net $name of [$inst getName] has no driver" }
        set cell [$source getInst]
        set through [$cell findITerm CLK]
        if {$through eq "NULL"} {
            set inputs {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} {
                error "clock of [$inst getName] passes [$cell getName] ([[$cell getMaster] getName])"
            }
            set through [lindex $inputs 0]
        }
        set net [$through getNet]
    }
    foreach name $visited { dict set domain_of_net $name $domain }
    dict lappend domains $domain $inst
}
if {![dict size $domains]} { error "no scan flops" }
if {[dict size $domains] > $chain_count} {
    error "[dict size $domains] clock domains for $chain_count chains"
}

# chains per domain
# Every domain starts with one chain, and each further chain goes to the domain whose chains are
# longest at that point.
set domain_names [lsort [dict keys $domains]]
foreach domain $domain_names { dict set chains_of $domain 1 }
for {set given [llength $domain_names]} {$given < $chain_count} {incr given} {
    set longest_domain ""
    set longest 0
    foreach domain $domain_names {
        set count [llength [dict get $domains $domain]]
        set length [expr {($count + [dict get $chains_of $domain] - 1) / [dict get $chains_of $domain]}]
        if {$length > $longest} {
            set longest $length
            set longest_domain $domain
        }
    }
    dict incr chains_of $longest_domain
}

# order along the strip
# Each domain is cut into columns from west to east, one column per chain with equal counts, and
# each column into a west and an east half. A chain runs south down its west half and north up its
# east half, so both of its ends lie near the north edge with the scan ports. Chains in bands
# across the strip left the southern chain ends 700 um from their ports.
set chain 0
set chain_flops {}
set chain_domain {}
foreach domain $domain_names {
    set located {}
    foreach inst [dict get $domains $domain] {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $located]]
    set count [llength $located]
    set columns [dict get $chains_of $domain]
    set start 0
    for {set column 0} {$column < $columns} {incr column} {
        set size [expr {$count / $columns + ($column < $count % $columns ? 1 : 0)}]
        set members [lrange $located $start [expr {$start + $size - 1}]]
        incr start $size

        set half [expr {($size + 1) / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $members $half end]]
        set order [lmap entry [concat $down $up] { lindex $entry 0 }]

        # A chain must not end on a synchronizer's first stage, whose output may feed nothing but
        # the second stage. Such a flop is moved one place up.
        set moves 0
        while {[regexp {synchronizer\.stage\[0\]} [string map {\\ ""} [[lindex $order end] getName]]]} {
            if {[incr moves] >= [llength $order]} { error "chain $chain ends on synchronizer first stages only" }
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        dict set chain_flops $chain $order
        dict set chain_domain $chain $domain
        incr chain
    }
}

set longest 0
dict for {chain order} $chain_flops {
    set longest [expr {max($longest, [llength $order])}]
}
if {$longest > 500} { error "chains of up to $longest flops, over the specification's 500" }

# wire before stitching
set wire_before 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { incr wire_before [half_perimeter $net] }
}

# stitch
# Each scan_in gets a buffer at its port, since the sign-off rejects an input port that meets a
# flop with no buffer between (scan_in[20] in route-12, whose chain starts beside its port).
# scan_out is tied low in the RTL, through a buffer or straight from the tie cell. The buffer is
# kept as the port driver, and a tie cell that drives the port gets a new buffer instead.
set buffer_master [$db findMaster [lindex $kit(hold_cells) 0]]
set core [$block getCoreArea]
set inserted 0
set link_length 0
file mkdir build/stitch
set chain_file [open build/stitch/chains.txt w]
dict for {chain order} $chain_flops {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $port_net
    }
    lassign [$port getFirstPinLocation] found from_x from_y
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    set x [expr {min(max($from_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($from_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inserted
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        lassign [[$flop findITerm SI] getAvgXY] found to_x to_y
        incr link_length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set output [output_pin $flop]
        lassign [$output getAvgXY] found from_x from_y
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $output connect $previous
        }
        puts $chain_file "$chain $position [$flop getName]"
        incr position
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [$port getFirstPinLocation] found to_x to_y
    incr link_length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set port_net [$port getNet]
    set driver [net_driver $port_net]
    if {$driver eq "NULL"} { error "scan_out\[$chain\] has no driver" }
    set cell [$driver getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
        $port disconnect
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $port_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        lassign [[lindex $order end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $previous }
            if {[$iterm isOutputSignal]} { $iterm connect $port_net }
        }
        incr inserted
    } else {
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        set tie_net [[lindex $inputs 0] getNet]
        set tie [expr {$tie_net eq "NULL" ? "NULL" : [net_driver $tie_net]}]
        if {[llength $inputs] != 1 || $tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$cell getName], not a buffered tie"
        }
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $previous
    }
}
close $chain_file

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[output_pin $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        puts "scan stitch: removing unloaded [$inst getName]"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# electrical repair of the links
# A link can run from one flop to a flop far away, and a chain end to its port across the strip.
# Left unbuffered, such nets broke the slew limit and cost over a nanosecond of setup at the tree.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# timing repair of the links
# A link loads the output of the flop that launches it, which placement timed without the link.
# It is repaired here to placement's own margin, so that the tree stage loses only what it adds,
# its clock arrivals and the links that it orders by leaf (route-20: 154.0 ps at placement,
# 68.2 ps after stitching at one endpoint whose launching flop drove a 14.5 fF link).
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin(place,setup) -repair_tns 100 -skip_gate_cloning
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_slack stitch ss

# report
set wire_after 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { incr wire_after [half_perimeter $net] }
}
puts [format "%-6s %-10s %s" chain domain flops]
dict for {chain order} $chain_flops {
    puts [format "%-6d %-10s %d" $chain [dict get $chain_domain $chain] [llength $order]]
}
puts [format "scan stitch: %d chains, %d flops, %d buffers inserted" \
    $chain_count [llength [join [dict values $chain_flops]]] $inserted]
puts "scan stitch: [llength $left_out] flops without a scan input left out"
foreach name $left_out { puts "  $name" }
puts [format "scan stitch: links %.0f um pin to pin, ports included, half-perimeter wire up by %.0f um" \
    [expr {double($link_length) / $dbu}] [expr {double($wire_after - $wire_before) / $dbu}]]

write_db build/stitch/stitch.odb
