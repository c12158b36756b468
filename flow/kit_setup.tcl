lassign $argv platform_dir out_dir
set vt_list [lrange $argv 2 end]
if {$platform_dir eq "" || $out_dir eq "" || ![llength $vt_list]} {
    puts stderr "usage: kit_setup.tcl PLATFORM_DIR OUT_DIR VT..."
    exit 2
}

proc fail {message} {
    puts stderr "kit_setup: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

# platform settings
set config [read_text $platform_dir/config.mk]
set platform_dont_use {}
foreach line [split $config \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} {
        lappend platform_dont_use {*}$cells
    }
}
if {![llength $platform_dont_use]} { fail "no DONT_USE_CELLS in $platform_dir/config.mk" }

proc config_value {config name} {
    if {![regexp "export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
        fail "no $name in the platform configuration"
    }
    return $value
}
set platform_min_layer [config_value $config MIN_ROUTING_LAYER]
set platform_max_layer [config_value $config MAX_ROUTING_LAYER]
set platform_min_clock_layer [config_value $config MIN_CLK_ROUTING_LAYER]

# cells of the SS sequential and buffer libraries, by Vt
proc vt_tag {vt} { return [string map {VT ""} $vt] }

proc liberty_cells {text} {
    set cells {}
    set start 0
    while {[regexp -start $start -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text match name_range]} {
        lappend cells [string range $text {*}$name_range] [lindex $match 1]
        set start [lindex $match 1]
    }
    return $cells
}

proc cell_body {text offset} {
    set next [regexp -start $offset -inline -indices {\n\s*cell\s*\(} $text]
    set stop [expr {[llength $next] ? [lindex $next 0 0] : [string length $text]}]
    return [string range $text $offset $stop]
}

set flops {}
set buffers {}
foreach vt $vt_list {
    set tag [vt_tag $vt]
    set seq [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    set invbuf [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    if {[llength $seq] != 1 || [llength $invbuf] != 1} { fail "no single SS library for $vt" }

    set text [read_text [lindex $seq 0]]
    foreach {name offset} [liberty_cells $text] {
        set body [cell_body $text $offset]
        if {![regexp {\n\s*ff\s*\(} $body]} continue
        regexp {clocked_on\s*:\s*"([^"]+)"} $body -> clocked_on
        set asynchronous [regexp {\n\s*(clear|preset)\s*:} $body]
        set scan [regexp {pin\s*\(\s*SE\s*\)} $body]
        dict set flops $name [dict create vt $tag edge $clocked_on asynchronous $asynchronous scan $scan]
    }

    set text [read_text [lindex $invbuf 0]]
    foreach {name offset} [liberty_cells $text] {
        dict set buffers $name $tag
    }
}

proc glob_match {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# scan twins
# A plain flop maps to the scan flop of the same edge and drive (DFFHQNx1 to SDFHx1), and a flop with
# no twin is barred, because the scan swap could not replace it. Asynchronous flops stay usable for
# the reset synchronizers, which are the only flops left out of the chains.
set scan_map {}
set no_twin {}
dict for {name flop} $flops {
    if {[dict get $flop scan] || [dict get $flop asynchronous]} continue
    if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> polarity inverted drive suffix]} {
        fail "unexpected flop name $name"
    }
    set twin SDF${polarity}x${drive}_$suffix
    if {$inverted eq "N" && [dict exists $flops $twin] && [dict get $flops $twin edge] eq [dict get $flop edge]} {
        dict set scan_map $name $twin
    } else {
        lappend no_twin [regsub {_ASAP7_75t_[A-Z]+$} $name {_ASAP7_75t_*}]
    }
}
set no_twin [lsort -unique $no_twin]
if {![dict size $scan_map]} { fail "no scan twins found" }

set dont_use [lsort -unique [concat $platform_dont_use $no_twin]]

# clock tree cells of the first Vt
set primary [vt_tag [lindex $vt_list 0]]
set clock_cells {}
set hold_cells {}
dict for {name tag} $buffers {
    if {$tag ne $primary || [glob_match $dont_use $name]} continue
    if {[regexp {^(BUF|CKINVDC)x([0-9]+)f?_} $name -> family drive] && $drive >= 4} {
        lappend clock_cells $name
    }
    if {[regexp {^BUFx[23]_} $name]} {
        lappend hold_cells $name
    }
}
if {![llength $clock_cells] || ![llength $hold_cells]} { fail "no clock or hold cells for Vt $primary" }

# hold repair cell
# Hold repair takes the allowed buffer with the most delay per area at FF, read at the input slew
# and load of a buffer between two neighbouring flops, so that a link that needs a few tens of ps
# gets them from one cell.
set hold_slew 10.0
set hold_load 1.44

proc numbers {text} { return [regexp -all -inline {[-0-9.eE+]+} $text] }

proc table_value {table slew load} {
    foreach name {index_1 index_2 values} {
        if {![regexp "$name\\s*\\((\[^)\]*)\\)" $table -> field]} { fail "no $name in a delay table" }
        set $name [numbers $field]
    }
    set lookup {}
    foreach axis [list $index_1 $index_2] value [list $slew $load] {
        set low 0
        while {$low < [llength $axis] - 2 && [lindex $axis $low+1] < $value} { incr low }
        set x0 [lindex $axis $low]
        set x1 [lindex $axis $low+1]
        lappend lookup $low [expr {($value - $x0) / double($x1 - $x0)}]
    }
    lassign $lookup row row_fraction column column_fraction
    set width [llength $index_2]
    set corners {}
    foreach r [list $row [expr {$row + 1}]] {
        foreach c [list $column [expr {$column + 1}]] {
            lappend corners [lindex $values [expr {$r * $width + $c}]]
        }
    }
    lassign $corners v00 v01 v10 v11
    set near [expr {$v00 + $column_fraction * ($v01 - $v00)}]
    set far [expr {$v10 + $column_fraction * ($v11 - $v10)}]
    return [expr {$near + $row_fraction * ($far - $near)}]
}

set hold_cell ""
set hold_ratio 0.0
foreach vt $vt_list {
    set invbuf [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_*.lib.gz]
    if {[llength $invbuf] != 1} { fail "no single FF library for $vt" }
    set text [read_text [lindex $invbuf 0]]
    foreach {name offset} [liberty_cells $text] {
        if {![string match BUF* $name] || [glob_match $dont_use $name]} continue
        set body [cell_body $text $offset]
        if {![regexp {\n\s*area\s*:\s*([0-9.]+)} $body -> area]} { fail "no area for $name" }
        set delays {}
        foreach edge {cell_rise cell_fall} {
            if {![regexp "$edge\\s*\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $body -> table]} { fail "no $edge for $name" }
            lappend delays [table_value $table $hold_slew $hold_load]
        }
        set ratio [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0 / $area}]
        if {$ratio > $hold_ratio} {
            set hold_ratio $ratio
            set hold_cell $name
            set hold_delay [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
        }
    }
}
if {$hold_cell eq ""} { fail "no buffer for hold repair" }

# layer limits
# Signals and clocks stay on M2 to M7, M8 and M9 carry only the grid, M1 only the rails.
proc layer_number {layer} { return [string range $layer 1 end] }
set min_layer M[expr {max([layer_number $platform_min_layer], 2)}]
set max_layer M[expr {min([layer_number $platform_max_layer], 7)}]
set min_clock_layer M[expr {max([layer_number $platform_min_clock_layer], 2)}]

set slvt_cap 0.32

# outputs
file mkdir $out_dir
proc write_list {path items} {
    set channel [open $path w]
    puts $channel [join $items \n]
    close $channel
}
write_list $out_dir/dont_use.txt $dont_use
write_list $out_dir/clock_cells.txt $clock_cells
write_list $out_dir/hold_cells.txt $hold_cells
set rows {}
dict for {plain twin} $scan_map { lappend rows "$plain $twin" }
write_list $out_dir/scan_map.txt $rows

set channel [open $out_dir/kit.tcl w]
puts $channel "set kit(vt_list) [list $vt_list]"
puts $channel "set kit(dont_use) [list $dont_use]"
puts $channel "set kit(clock_cells) [list $clock_cells]"
puts $channel "set kit(hold_cells) [list $hold_cells]"
puts $channel "set kit(hold_cell) $hold_cell"
puts $channel "set kit(scan_map) [list $scan_map]"
puts $channel "set kit(slvt_cap) $slvt_cap"
puts $channel "set kit(min_layer) $min_layer"
puts $channel "set kit(max_layer) $max_layer"
puts $channel "set kit(min_clock_layer) $min_clock_layer"
puts $channel "set kit(rail_layer) M1"
puts $channel "set kit(supply_layers) {M8 M9}"
close $channel


puts "kit_setup: [llength $dont_use] dont-use patterns, [llength $clock_cells] clock cells,\
    [llength $hold_cells] hold cells, [dict size $scan_map] scan twins, layers $min_layer-$max_layer"
puts [format "kit_setup: hold repair cell %s, %.1f ps at FF, %.1f ps per um2" $hold_cell $hold_delay $hold_ratio]
