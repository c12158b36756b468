source flow/load.tcl

# inputs
proc input_file {name default} {
    set file [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    if {![file readable $file] || [file size $file] == 0} {
        error "rc check: cannot read $file ($name)"
    }
    return $file
}
set global_db [input_file RC_CHECK_GLOBAL build/route/global.odb]
set routed_db [input_file RC_CHECK_ROUTED build/route/route.odb]
set spef [input_file RC_CHECK_SPEF build/route/route.spef]
set layer_rc [input_file RC_CHECK_LAYER_RC flow/layer_rc.tcl]
set report_file [expr {[info exists ::env(RC_CHECK_REPORT)] ? $::env(RC_CHECK_REPORT) : "build/rcfit/rc_check.rpt"}]
set path_count 1000
set mean_limit 3.0
set path_limit 10.0

# The check of requirement 6 times the worst setup paths at SS. The hold mode times the worst hold
# paths at FF for the FF fit and judges nothing.
set mode [expr {[info exists ::env(RC_CHECK_MODE)] ? $::env(RC_CHECK_MODE) : "setup"}]
if {$mode ni {setup hold}} {
    error "rc check: RC_CHECK_MODE is $mode, not setup or hold"
}
set side [expr {$mode eq "setup" ? "max" : "min"}]
set scene_args [expr {$mode eq "setup" ? {} : {-scenes ff}}]

# The parasitics come from the routed database's own extraction, so a file older than the database
# belongs to an earlier route.
if {[file mtime $spef] < [file mtime $routed_db]} {
    error "rc check: $spef is older than $routed_db"
}

# slow corner, or both corners for the hold mode, global-routed database
if {$mode eq "setup"} {
    read_corner_liberty SS
} else {
    read_slow_fast_liberty
}
read_db $global_db
set ::clock_tree_built 1
read_flow_constraints
source $layer_rc
if {![grt::have_routes]} {
    error "rc check: $global_db holds no global routes"
}

# Mean core clock arrival at the register clock pins, the figure that the tree stage balances and
# the port budgets count from.
proc mean_clock_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count < 1000} {
        error "rc check: $count core_clk register clock pins with an arrival"
    }
    return [expr {$sum / $count}]
}

# worst setup paths on extracted parasitics
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "rc check: no annotation count after reading $spef"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
if {$unannotated > 0.02 * $drivers} {
    error "rc check: $unannotated of $drivers drivers have no parasitics in $spef, not an extraction of this netlist"
}

# The path points start at the register output, so the launch is taken at the clock pin to keep
# clock to output, which depends on the compared load, in the path delay. Path objects live only
# until the next search, and a pin's arrival can start one, so the pin is only named here.
proc launch_point {path_end} {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    if {[get_property [get_property $first pin] is_port]} {
        return [list time [get_property $first arrival]]
    }
    set clock_edge [expr {[lindex [split [$first tag] " "] 4] eq "^" ? "rise" : "fall"}]
    return [list pin [lindex [[$path_end path] pins] [llength $points]] edge $clock_edge]
}

proc launch_time {launch} {
    if {[dict exists $launch time]} {
        return [dict get $launch time]
    }
    return [get_property [dict get $launch pin] arrival_${::side}_[dict get $launch edge]]
}

set found [lrange [find_timing_paths -path_delay $side {*}$scene_args -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
if {[llength $found] < $path_count} {
    error "rc check: [llength $found] $mode paths found, $path_count needed"
}
set paths {}
foreach path_end $found {
    set points [get_property $path_end points]
    set search [list find_timing_paths -path_delay $side {*}$scene_args]
    set first [get_property [lindex $points 0] pin]
    foreach point $points {
        set pin [get_property $point pin]
        set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
        if {$point eq [lindex $points end]} {
            lappend search -${edge}_to $pin
        } elseif {$pin eq $first && [get_property $pin is_port]} {
            lappend search -${edge}_from $pin
        } else {
            lappend search -${edge}_through $pin
        }
    }
    lappend paths [dict create search $search slack [get_property $path_end slack] \
        start [get_full_name $first] end [get_full_name [get_property [lindex $points end] pin]] \
        points [llength $points] arrival [get_property [lindex $points end] arrival] \
        launch [launch_point $path_end]]
}
set extracted {}
set clock_extracted [mean_clock_arrival]
foreach path $paths {
    dict set path delay [expr {[dict get $path arrival] - [launch_time [dict get $path launch]]}]
    lappend extracted $path
}

# the same paths on the global-route estimate
estimate_wires global_routing
set results {}
set missing 0
foreach path $extracted {
    set path_end [lindex [{*}[dict get $path search]] 0]
    if {$path_end eq "" || [llength [get_property $path_end points]] != [dict get $path points]} {
        incr missing
        continue
    }
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    set launch [launch_point $path_end]
    dict set path estimated_arrival $arrival
    dict set path estimated_delay [expr {$arrival - [launch_time $launch]}]
    lappend results $path
}

set clock_global [mean_clock_arrival]

# errors against extraction
set delay_errors {}
set arrival_errors {}
set table {}
foreach path $results {
    set delay [dict get $path delay]
    set delay_error [expr {100.0 * ([dict get $path estimated_delay] - $delay) / $delay}]
    set arrival_error [expr {100.0 * ([dict get $path estimated_arrival] - [dict get $path arrival]) \
        / [dict get $path arrival]}]
    lappend delay_errors $delay_error
    lappend arrival_errors $arrival_error
    lappend table [format "%8.1f %8.1f %8.1f %7.2f %8.1f %8.1f %7.2f  %s -> %s" \
        [dict get $path slack] $delay [dict get $path estimated_delay] $delay_error \
        [dict get $path arrival] [dict get $path estimated_arrival] $arrival_error \
        [dict get $path start] [dict get $path end]]
}

proc mean_absolute {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + abs($value)}] }
    return [expr {$sum / max(1, [llength $values])}]
}
proc mean {values} {
    return [expr {[tcl::mathfunc::double [tcl::mathop::+ 0 {*}$values]] / max(1, [llength $values])}]
}
proc worst_absolute {values} {
    set worst 0.0
    foreach value $values { if {abs($value) > abs($worst)} { set worst $value } }
    return $worst
}

set delay_mean [mean_absolute $delay_errors]
set delay_worst [worst_absolute $delay_errors]
set over 0
foreach value $delay_errors { if {abs($value) > $path_limit} { incr over } }

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# estimate from $global_db with $layer_rc, extraction $spef"
puts $report [format "# mean register clock arrival %.1f ps extracted, %.1f global route" \
    $clock_extracted $clock_global]
puts $report "#   slack  ext_ps   est_ps  err_%  ext_arr  est_arr  arr_%  startpoint -> endpoint"
puts $report [join $table \n]
close $report

puts [format "rc check: %d paths compared, %d not found again in the estimate" [llength $results] $missing]
puts [format "rc check: path delay error mean %.2f%% (signed %+.2f%%), worst %+.2f%%, %d paths over %.0f%%" \
    $delay_mean [mean $delay_errors] $delay_worst $over $path_limit]
puts [format "rc check: arrival error mean %.2f%% (signed %+.2f%%), worst %+.2f%%" \
    [mean_absolute $arrival_errors] [mean $arrival_errors] [worst_absolute $arrival_errors]]
puts [format "rc check: mean register clock arrival %.1f ps extracted, %.1f ps on the global routes (%+.1f)" \
    $clock_extracted $clock_global [expr {$clock_global - $clock_extracted}]]
puts "rc check: table in $report_file"

if {$mode eq "hold"} {
    puts "rc check: hold mode, table only"
    exit
}
set failed {}
if {[llength $results] < $path_count} {
    lappend failed "[llength $results] of $path_count paths compared"
}
if {$delay_mean > $mean_limit} {
    lappend failed [format "mean error %.2f%% over %.0f%%" $delay_mean $mean_limit]
}
if {$over > 0} {
    lappend failed [format "%d paths over %.0f%%, worst %+.2f%%" $over $path_limit $delay_worst]
}
if {[llength $failed]} {
    error "rc check: FAIL: [join $failed {, }]"
}
puts "rc check: PASS"
