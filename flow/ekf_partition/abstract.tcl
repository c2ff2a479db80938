source flow/lib/setup.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set view $::env(LAYOUT_DIR)/ekf_partition

# The SPEF is read back because the timer sees extracted wires only from there. Without it the model
# held no wire delay (clock to res_valid 222 ps against 317 ps at SS).
write_spef ${view}_$corner.spef
read_spef ${view}_$corner.spef

# One corner per session keeps the slow corner's delays out of the fast view.
write_timing_model -library_name ekf_partition_$corner ${view}_$corner.lib

if {$corner eq "SS"} {
    # Shapes are not grown and only those near the edge are kept, because the default merged the wires
    # near the pins into M5 and M6 obstructions that the top's router could not get past.
    # flow/lib/pin_ends.py then extends the pins over their wires.
    layout_hook_abstract ${view}_abstract.lef
    write_sdc $view.sdc
}
