source flow/lib/setup.tcl
set_thread_count 4
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(LAYOUT_DIR)/ekf_top_SS.spef

# The port budgets are resolved against the routed tree, so that the written file sources nothing.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/views.$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(LAYOUT_DIR)/ekf_top.$::env(MODE).sdc
