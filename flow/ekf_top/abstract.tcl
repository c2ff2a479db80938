source flow/lib/setup.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count 4
read_db $::env(LAYOUT_DIR)/final.odb

# parasitics as at the final stage, written for the SoC
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/ekf_top_$corner.spef

if {$corner eq "SS"} {
    # Shapes are not grown, and only those within 3 um of the edge are kept, as in the partition's
    # abstract. The bump pins and the closed M8 and M9 are added afterwards (flow/ekf_top/bump_pins.py).
    layout_hook_abstract $::env(LAYOUT_DIR)/ekf_top_abstract.lef
}
