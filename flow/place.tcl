source flow/load.tcl
source flow/margins.tcl
read_corner_liberty SS
read_db build/pdn/pdn.odb
read_flow_constraints

# tie cells
# Synthesis leaves one tie cell of each kind for the whole block. Its net would run the length
# of the strip (2.5 ns slew in route-2), so every load gets a tie cell of its own.
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
    repair_tie_fanout [lindex [get_lib_pins */${cell}_ASAP7_75t_[vt_tag [lindex $kit(vt_list) 0]]/$port] 0]
}

# core reset synchronizer
# Its loads span the strip and the placer sees only the net's bounding box, so it followed the
# reset port to the north edge and its fanout ran 500 um south (route-19). It is held at the
# centre of the strip, in the channel of the local-receive pair, through global placement and
# legalized with the other cells after it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set synchronizer {}
foreach cell [all_registers -cells] {
    if {[string match u_core_reset.* [get_full_name $cell]]} {
        lappend synchronizer [sta::sta_to_db_inst $cell]
    }
}
if {[llength $synchronizer] < 2} {
    error "place: [llength $synchronizer] core reset synchronizer flops found"
}
foreach inst $synchronizer {
    $inst setLocation [expr {$center_x - [[$inst getMaster] getWidth] / 2}] $center_y
    $inst setPlacementStatus FIRM
}

# global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach inst $synchronizer {
    $inst setPlacementStatus PLACED
}
write_db build/place/global.odb

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
write_db build/place/repaired.odb

# timing repair
detailed_placement
estimate_parasitics -placement
# Gate cloning is off in every stage. At the tree stage of route-5 it cloned the register bridge's
# clock gate and left the copy's clock pin open, so 23 registers lost their clock.
repair_timing -setup -setup_margin $margin(place,setup) -repair_tns 100 -skip_gate_cloning
write_db build/place/timed.odb

# slvt cap
# repair_timing swaps Vt by slack alone. Where SLVT passes its share of the cells, the SLVT cells
# with the most slack go back to LVT.
set cell_count 0
set slvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cell_count
    if {![string match *_SL [$master getName]]} continue
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
        catch {set slack [expr {min($slack, [get_property $pin slack_max])}]}
    }
    lappend slvt_cells [list $slack [$inst getName] [$master getName]]
}
set excess [expr {[llength $slvt_cells] - int($kit(slvt_cap) * $cell_count)}]
foreach entry [lrange [lsort -real -decreasing -index 0 $slvt_cells] 0 [expr {$excess - 1}]] {
    lassign $entry slack name master
    replace_cell $name [regsub {_SL$} $master _L]
}
puts [format "slvt: %d of %d cells before the cap, %d returned to LVT" \
    [llength $slvt_cells] $cell_count [expr {max($excess, 0)}]]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_stage_slack place ss
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    > build/place/worst_paths.rpt

set report [open build/place/worst_paths.txt w]
puts $report [format "%-9s %-6s %-60s %s" slack stages startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%-9.1f %-6d %-60s %s" [get_property $path slack] \
        [expr {[llength [get_property $path points]] / 2}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

write_db build/place/place.odb
