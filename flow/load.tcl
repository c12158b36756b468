set platform_dir $::env(FLOW_HOME)/platforms/asap7
source build/kit/kit.tcl
suppress_message STA 1212

# longest wire that electrical repair leaves behind one driver
# OpenRCX puts each routed segment's coupling capacitance on its far node, where the estimate
# spreads it along the wire, so a long wire extracts slower than its estimate by about half its
# resistance times its coupling (20 ps on a 107 um M3 hop in route-19). At 100 um one such wire
# stays within 3% of an 800 ps path.
set max_wire_length 100

proc vt_tag {vt} { return [string map {VT ""} $vt] }

# The corner's Liberty, or with a scene name, that scene's in a session of several corners.
proc read_corner_liberty {corner {scene ""}} {
    global platform_dir kit
    set scene_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt $kit(vt_list) {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
            read_liberty {*}$scene_args [lindex $files 0]
        }
    }
    read_liberty {*}$scene_args $platform_dir/lib/NLDM/fakeram7_2048x39.lib
}

# slow and fast corners in one session, so setup is repaired at SS and hold at FF
proc read_slow_fast_liberty {} {
    define_corners ss ff
    read_corner_liberty SS ss
    read_corner_liberty FF ff
}

proc read_flow_constraints {} {
    read_sdc constraints/penola_fcx_flow.sdc
    source flow/layer_rc.tcl
    if {[sta::find_scene ff] ne "NULL"} {
        source flow/layer_rc_ff.tcl
    }
    source flow/trunk_rc.tcl
    set_dont_use $::kit(dont_use)
    set_routing_layers -signal $::kit(min_layer)-$::kit(max_layer) \
        -clock $::kit(min_clock_layer)-$::kit(max_layer)
}

# wire parasitics, placement or global_routing
# Clock nets below the taps are estimated from their global routes once these exist. As placed
# wires they put the wide nets of two taps up to 22 ps early against extraction at FF, so hold
# between clock leaves lost up to 30.8 ps from global to detailed routing on route-20's databases;
# from the global routes it lost at most 19.5 ps (99th percentiles 12.0 and 7.6 ps). The FF values
# put every register clock about 19 ps early, which hold between registers does not see. The trunk
# and spine nets run under twice the spacing, which the per-layer values do not see, so they get
# values of their own.
proc estimate_wires {source} {
    estimate_parasitics -$source
    set trunk {}
    foreach net [get_nets *] {
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
        if {[regexp {^clock_(trunk|spine)_[0-9]+_net$} [get_full_name $net]]} {
            lappend trunk $net
        }
    }
    if {![llength $trunk]} return
    set saved {}
    foreach scene [sta::scenes] {
        lappend saved $scene [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]
    }
    set_wire_rc -clock -resistance $::trunk_rc(resistance) -capacitance $::trunk_rc(capacitance)
    foreach net $trunk {
        est::estimate_parasitic_net $net
    }
    foreach {scene resistance capacitance} $saved {
        est::set_h_wire_clk_rc_cmd $scene $resistance $capacitance
        est::set_v_wire_clk_rc_cmd $scene $resistance $capacitance
    }
}

# hold repair with the kit's hold cell alone
proc repair_hold {args} {
    set buffers [get_lib_cells -quiet */BUF*]
    set_dont_use $buffers
    unset_dont_use [get_lib_cells */$::kit(hold_cell)]
    repair_timing -hold {*}$args
    unset_dont_use $buffers
    set_dont_use $::kit(dont_use)
}

# scan inputs whose link starts on the same clock leaf
# The launching flop is found through the link's buffers. Both ends of such a link hang on one
# leaf net, so the link carries no error of the clock estimate between branches.
proc leaf_scan_inputs {} {
    set pins {}
    foreach pin [get_pins -quiet */SI] {
        set iterm [sta::sta_to_db_pin $pin]
        set clock [[$iterm getInst] findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} { set driver [$load getInst] }
            }
            if {$driver eq "NULL"} break
            if {[string match BUF* [[$driver getMaster] getName]] && [$driver findITerm A] ne "NULL"} {
                set net [[$driver findITerm A] getNet]
                continue
            }
            set driver_clock [$driver findITerm CLK]
            if {$driver_clock ne "NULL" && [$driver_clock getNet] eq [$clock getNet]} {
                lappend pins $pin
            }
            break
        }
    }
    return $pins
}

# hold repair by endpoint class
# Links inside one leaf lose little hold between stages, every other endpoint up to the full
# error of the clock estimate between branches, so each class repairs to its own margin. The
# links inside one leaf are kept out of the first pass by a false path that is removed again
# before the second.
proc repair_hold_by_class {leaf_margin other_margin setup_margin} {
    set leaf [leaf_scan_inputs]
    set_false_path -hold -to $leaf
    repair_hold -hold_margin $other_margin -setup_margin $setup_margin
    unset_path_exceptions -hold -to $leaf
    repair_hold -hold_margin $leaf_margin -setup_margin $setup_margin
}

# worst FF hold slack of the scan links inside one leaf and of every other endpoint
proc report_class_hold {stage} {
    set leaf [leaf_scan_inputs]
    set names {}
    foreach pin $leaf { dict set names [get_full_name $pin] 1 }
    set path [lindex [find_timing_paths -path_delay min -scenes ff -to $leaf -sort_by_slack] 0]
    puts [format "timing %s ff leaf_hold worst %.1f ps at %s" $stage [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    set paths [find_timing_paths -path_delay min -scenes ff -sort_by_slack \
        -group_path_count [expr {[llength $leaf] + 100}] -endpoint_path_count 1]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $names $endpoint]} continue
        puts [format "timing %s ff other_hold worst %.1f ps at %s" $stage [get_property $path slack] $endpoint]
        return
    }
    error "$stage: no hold path outside the links inside one leaf"
}

# Worst setup and hold slack at each loaded corner, one line each, for the stage-margin table. With
# one corner loaded (placement, scan stitching) only setup is reported, since the clocks are ideal.
proc report_stage_slack {stage {corners {ss ff}}} {
    foreach corner $corners {
        set scene_args [expr {$corner eq "ss" && [llength $corners] == 1 ? {} : [list -scenes $corner]}]
        set sides [expr {[llength $corners] == 1 ? {max} : {max min}}]
        foreach side $sides {
            set path [lindex [find_timing_paths -path_delay $side {*}$scene_args -sort_by_slack] 0]
            puts [format "timing %s %s %s worst %.1f ps at %s" $stage $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {[llength $corners] > 1} {
        report_class_hold $stage
    }
    set hold_buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { incr hold_buffers }
    }
    puts "hold buffers $stage $hold_buffers"
}

# Repair can clone a clock gate without connecting the copy's clock pin, which leaves its registers
# unclocked with no timing report to show it, so the stages stop on any open clock pin.
proc check_clock_pins {stage} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        # CLK on flops and clock gates, clk on the macros, which the tree stage reconnects itself
        foreach name {CLK clk} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
                lappend open [$inst getName]
            }
        }
    }
    if {[llength $open]} {
        error "$stage: [llength $open] clock pins are open: [lrange $open 0 4]"
    }
}

# The tree builder puts the last buffers of a branch on the line of its parent, up to 95 um from
# registers at the west and east edges (route-8), where their clock pins reached 77 ps of slew at
# TT and their arrival parted from the estimate by up to 70 ps (route-11). A leaf buffer more
# than 15 um from the centre of its registers moves there. The tree stage's own buffers (clock_*)
# keep their places.
proc move_clock_leaves {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq "NULL" || [llength $xs] < 2 || [string match clock_* [$driver getName]]} continue
        if {[$driver findITerm A] eq "NULL"} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [$driver getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) <= 15 * [$block getDefUnits]} continue
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
    }
    return $moved
}
