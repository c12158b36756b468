source flow/load.tcl

# one corner a session
# With several corners loaded, write_timing_model can give the fast view the slow clock to output.
set corner $::env(VIEW_CORNER)
read_corner_liberty [string toupper $corner]
read_db build/final/final.odb

# constraints without drive cells
# write_timing_model counts an input's driving cell into every arc, so the views are written from
# copies of the functional constraints that leave set_driving_cell out.
file mkdir build/views/model_sdc
foreach name {func common crossings} {
    set source [open constraints/penola_fcx_$name.sdc]
    set copy [open build/views/model_sdc/penola_fcx_$name.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trimleft $line]]} { puts $copy $line }
    }
    close $source
    close $copy
}
set ::clock_tree_built 1
read_sdc build/views/model_sdc/penola_fcx_func.sdc

# parasitics
source flow/kit_vias.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/views/penola_fcx_$corner.spef
read_spef build/views/penola_fcx_$corner.spef

# timing model
# The model carries the tree's own latency, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name penola_fcx_$corner -cell_name penola_fcx build/views/penola_fcx_$corner.lib

# abstract and netlist, once
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers build/views/penola_fcx.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} build/views/penola_fcx.v
}
