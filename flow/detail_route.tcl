source flow/load.tcl

# slow and fast corners
read_slow_fast_liberty

read_db build/route/global.odb
set ::clock_tree_built 1
read_flow_constraints
if {![grt::have_routes]} {
    error "detailed route: build/route/global.odb holds no global routes"
}

# detailed route
# The thread count comes from the command line (-threads 8), so runs are repeatable. The layer
# range is the one set with the flow constraints.
detailed_route -output_drc build/route/drc.rpt -drc_report_iter_step 10 -verbose 1
set report [open build/route/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detailed route: $markers violations"
check_antennas -report_file build/route/antennas.rpt
if {![design_is_routed]} {
    error "detailed route: nets left unrouted"
}

# The database is written before extraction, which drops the router's patches.
write_db build/route/route.odb

# timing on extracted parasitics
source flow/kit_vias.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/route/route.spef
read_spef -corner ss build/route/route.spef
read_spef -corner ff build/route/route.spef
read_sdc constraints/penola_fcx_flow.sdc
report_stage_slack detail_route
report_tns -max
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout cap slew} \
    > build/route/route_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {fanout cap slew} \
    > build/route/route_hold_paths.rpt
