source flow/load.tcl
source flow/margins.tcl

# slow and fast corners
read_slow_fast_liberty

read_db build/cts/cts.odb
set ::clock_tree_built 1
read_flow_constraints

# global route
set_global_routing_layer_adjustment $kit(min_layer)-$kit(max_layer) 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/route/congestion.rpt -verbose

# timing before repair
# The SDC is read again on the global-route parasitics, so that the port budgets count from the
# mean clock arrival that these wires give.
estimate_wires global_routing
read_sdc constraints/penola_fcx_flow.sdc
report_stage_slack "global_route before repair"

# repair on global-route parasitics
repair_design -slew_margin $margin(global_route,slew) -cap_margin $margin(global_route,slew) \
    -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $margin(global_route,setup) -repair_tns 100 -skip_gate_cloning
# Hold repair keeps the setup margin too (route-13: 30.9 ps after setup repair, 8.6 ps after hold).
repair_hold_by_class $margin(global_route,leaf_hold) $margin(global_route,hold) $margin(global_route,setup)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/route/congestion_repaired.rpt
check_placement -verbose
estimate_wires global_routing

# reports
report_stage_slack global_route
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout cap slew} \
    > build/route/global_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {fanout cap slew} \
    > build/route/global_hold_paths.rpt

# detailed routing only from a nearly met design
# Hold is held to the next stage's margin. Setup may miss by up to 50 ps: a wire-bound path such as
# a scan output running the length of the strip is left to the ECO on the routed database. The
# asynchronous bounds (path delay group) are reported above and not gated here.
set setup_limit -50
set hold_limit [expr {-$margin(detail_route,hold)}]
set failed {}
foreach clock {core_clk mgmt_clk} {
    foreach {side corner limit} [list max ss $setup_limit min ff $hold_limit] {
        # A path object lives only until the next search, so its slack is read at once.
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -path_group $clock -sort_by_slack] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$slack < $limit} {
            lappend failed [format "%s %s at %s %.1f ps" $clock [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
        }
    }
}
if {[llength $failed]} {
    write_db build/route/global_failed.odb
    error "global route: timing too far off for detailed routing: [join $failed {, }]"
}
check_clock_pins "global route"
write_db build/route/global.odb
