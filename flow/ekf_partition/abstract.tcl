source flow/lib/setup.tcl
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set view $::env(LAYOUT_DIR)/ekf_partition

# The timer sees the extracted wires only once they are read back from the SPEF. A model written
# straight after the extraction holds no wire delay (clock to res_valid 222 ps against 317 ps at SS).
write_spef ${view}_$corner.spef
read_spef ${view}_$corner.spef

# one corner to a session, so that no arc of the fast view takes the slow corner's delays
write_timing_model -library_name ekf_partition_$corner ${view}_$corner.lib

if {$corner eq "SS"} {
    # Shapes are not grown, and only those within 3 um of the edge are kept. The default merged the
    # partition's wires near its pins into M5 and M6 obstructions over the pins, which the top's router
    # could not reach.
    # The pins are then extended over their own wires in the obstruction (flow/lib/pin_ends.py).
    write_abstract_lef -bloat_factor 0 -edge_detail 3 ${view}_abstract.lef
    write_sdc $view.sdc
}
