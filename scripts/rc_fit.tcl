source flow/load.tcl

# inputs
proc input_file {name default} {
    set file [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    if {![file readable $file] || [file size $file] == 0} {
        error "rc fit: cannot read $file ($name)"
    }
    return $file
}
set global_db [input_file RC_FIT_GLOBAL build/route/global.odb]
set spef [input_file RC_FIT_SPEF build/route/route.spef]
set table_file [expr {[info exists ::env(RC_FIT_TABLE)] ? $::env(RC_FIT_TABLE) : "build/rcfit/net_lengths.csv"}]

# The setup fit reads the worst setup paths at SS, the hold fit the worst hold paths at FF.
set check [expr {[info exists ::env(RC_FIT_CHECK)] ? $::env(RC_FIT_CHECK) : "setup"}]
if {$check ni {setup hold}} {
    error "rc fit: RC_FIT_CHECK is $check, not setup or hold"
}
read_corner_liberty [expr {$check eq "setup" ? "SS" : "FF"}]
read_db $global_db
set ::clock_tree_built 1
read_flow_constraints
if {![grt::have_routes]} {
    error "rc fit: $global_db holds no global routes"
}

# nets of the worst paths on extracted parasitics
read_spef $spef
set path_pins {}
set found [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $found] < 1000} {
    error "rc fit: [llength $found] $check paths found, 1000 needed"
}
foreach path_end [lrange $found 0 999] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {$pin ne "NULL"} { lappend path_pins $pin }
    }
}
set critical {}
foreach net [get_nets -quiet -of_objects $path_pins] {
    if {$net eq "NULL"} continue
    dict set critical [get_full_name $net] 1
}

# routed nets
set nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    lappend nets $net
}

# length of each layer as the estimate sees it
# The estimate is linear in the layer capacitance, so a unit capacitance on one layer alone gives that
# layer's length, with whatever the estimate adds at the pins.
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing
    foreach net $nets {
        dict lappend length [get_full_name $net] [format %.3f [expr {1e15 * [$net wire_capacitance [sta::cmd_scene] max]}]]
    }
}

# via counts of the global routes
set tech [ord::get_db_tech]
set cuts {}
foreach layer $layers {
    if {$layer eq "M7"} break
    lappend cuts [[[$tech findLayer $layer] getUpperLayer] getNumber]
}

file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table [join [concat net type pins critical $layers V1 V2 V3 V4 V5 V6] ,]
foreach net $nets {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    set route [grt::route_layer_lengths $db_net]
    set vias {}
    foreach cut $cuts { lappend vias [lindex $route $cut] }
    puts $table [join [concat [list $name [string tolower [$db_net getSigType]] [$db_net getITermCount] \
        [dict exists $critical $name]] [dict get $length $name] $vias] ,]
}
close $table
puts "rc fit: [llength $nets] nets, [dict size $critical] on the worst paths, written to $table_file"
