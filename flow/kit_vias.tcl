# kit via resistance for extraction
# OpenRCX takes each cut's resistance from the technology, which flow/layer_rc.tcl overwrites with
# the values of the estimate (24.7 and 28.7 ohm on V1 and V2 against the platform's 17.2). Every
# extraction of the flow takes the platform's figures again, as the sign-off does, so the timing
# after routing, the RC check and the hand-off SPEF see the sign-off's vias.
set channel [open $::platform_dir/setRC.tcl]
set kit_vias 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        set_layer_rc -via $via -resistance $resistance
        incr kit_vias
    }
}
close $channel
if {$kit_vias == 0} {
    error "no via resistance in $::platform_dir/setRC.tcl"
}
