source flow/load.tcl
source flow/margins.tcl

# slow and fast corners
read_slow_fast_liberty

# A second round repairs the first round's own route when it left a pin over the slew or
# capacitance limit. The full route moves nets that the ECO did not touch, and in route-18 it
# lengthened one scan link from 13.0 to 20.6 fF of wire, 9 ps over the slew limit at SS.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set prefix [expr {$round == 1 ? "eco" : "eco $round"}]
if {$round == 1} {
    read_db build/route/route.odb
    set routed_spef build/route/route.spef
} else {
    read_db build/eco/eco_1.odb
    set routed_spef build/eco/after_1.spef
}
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

# extracted parasitics
# The routed database is timed on the SPEF that the route stage extracted from it, and only the
# ECO's new route is extracted here.
define_process_corner -ext_model_index 0 X
proc extract_and_report {stage {spef ""}} {
    if {$spef eq ""} {
        source flow/kit_vias.tcl
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        set spef build/eco/${stage}_$::round.spef
        write_spef $spef
    }
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    # The port budgets count from the registers' mean clock arrival, which the SDC finds when it is
    # read. Read before the extraction, it took a reference 14 ps early on route-4.
    read_sdc constraints/penola_fcx_flow.sdc
    report_stage_slack "$::prefix $stage"
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
}
extract_and_report before $routed_spef

# placement before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# repair on extracted parasitics
# Nets that repair creates or changes have no extracted parasitics, and repair times them on
# wire-load estimates (EST-0027). Setup repair runs only where an edit breaks a path, since a
# routed design is changed as little as possible.
global_route -start_incremental

# input port buffers
# The sign-off rejects an input port that meets logic with no buffer between. Stitching buffers the
# scan_in ports, and placement the others, but repair may still take one away. Any input port
# that drives anything but buffers gets one here, and the log counts them.
set port_buffer_master [[ord::get_db] findMaster [lindex $kit(hold_cells) 0]]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
    }
    if {!$unbuffered} continue
    set name "[string map {[ _ ] {}} [$bterm getName]]_port_buffer"
    set buffer [odb::dbInst_create $block $port_buffer_master $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    set loads [$net getITerms]
    lassign [[lindex $loads 0] getAvgXY] found x y
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
    puts "eco: port buffer $name on [$bterm getName]"
}
puts "eco: $port_buffers input port buffers added"
# Repair on extracted slew alone left 170 um hops behind one buffer in route-8 (output5257/A at
# 403 ps before the ECO and 396 ps after), so wires are split here too.
repair_design -slew_margin $margin(detail_route,slew) -cap_margin $margin(detail_route,slew) \
    -max_wire_length $max_wire_length
repair_hold -hold_margin $margin(detail_route,hold)
# Buffer removal took the port buffer off scan_in[20] in route-11, which the sign-off rejects.
repair_timing -setup -setup_margin $margin(detail_route,setup) -skip_gate_cloning -skip_buffer_removal

# clock leaves far from their registers
# The tree stage moves them already. This finds any that repair or the router's legalizing left.
puts "eco: [move_clock_leaves] clock leaf buffers moved to their registers"

# Only new and changed cells may move, so the rest of the routing stays as it is.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# timing after repair, before the new route
# Untouched nets keep their extracted parasitics and edited nets are estimated. The detailed-route
# margins are judged against the change from here to the timing of the new route.
report_stage_slack "$prefix repaired"

# changed cells
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed_cells
    }
}
puts "eco: $changed_cells cells new or changed"
if {$changed_cells == 0} {
    global_route -end_incremental
    write_db build/eco/eco_$round.odb
    puts "eco: nothing to repair, the routed database stands"
    exit
}

# routing again
# Every signal wire is removed, the guides are kept, and the whole block is routed again. Routing
# only the touched nets between the old wires did not converge on route-16 (run eco-2): 758 spacing
# violations on M1 and M2 stood after two passes of 15 minutes each, and the router then stopped
# on a pin without an access point (DRT-1231).
global_route -end_incremental -congestion_report_file build/eco/congestion.rpt
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"

# detailed route
detailed_route -output_drc build/eco/drc.rpt -verbose 1
set report [open build/eco/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco detailed route: $markers violations"
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
check_clock_pins "eco"
write_db build/eco/eco_$round.odb

# timing after the edits
extract_and_report after
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout cap slew} \
    > build/eco/eco_setup_paths_$round.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {fanout cap slew} \
    > build/eco/eco_hold_paths_$round.rpt

# the make rule runs the second round on this line
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$over > 0} {
    puts "eco: $over pins over the slew or capacitance limit after round $round"
}
