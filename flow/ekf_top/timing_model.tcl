source flow/lib/setup.tcl
set_thread_count 4

# both levels as netlists, so that the model holds the wires inside the partitions
read_verilog $::env(PARTITION_DIR)/final.v
read_verilog $::env(LAYOUT_DIR)/final.v
link_design ekf_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ekf_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    error "[llength $partitions] partition instances linked, 8 expected"
}
foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_DIR)/ekf_partition_$corner.spef
}
read_spef $::env(LAYOUT_DIR)/ekf_top_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/views.func.sdc
set_propagated_clock [all_clocks]

# one corner to a session, so that no arc of the fast view takes the slow corner's delays
write_timing_model -library_name ekf_top_$corner $::env(LAYOUT_DIR)/ekf_top_$corner.lib
