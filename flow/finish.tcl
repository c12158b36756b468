source flow/load.tcl
read_db build/eco/eco.odb

# fill
# Plain fillers only. Decap cells carry M1 that can break spacing to the routed wires. Each Vt
# gets its own fillers, since a filler must match the implant of the cells beside it.
set fillers {}
foreach vt $kit(vt_list) {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
check_placement -verbose

# supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# outputs
write_db build/final/final.odb
write_def build/final/final.def
write_verilog -remove_cells $fillers build/final/final.v

# counts
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set kind [expr {[string match FILLER* $name] ? "fill" : [string match TAPCELL* $name] ? "tap" :
                    [[$inst getMaster] isBlock] ? "macro" : "cell"}]
    dict incr counts $kind
}
puts "final: $counts"
report_design_area
