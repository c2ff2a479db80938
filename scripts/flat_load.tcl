set_thread_count 3

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ekf_top

# parasitics, one partition SPEF for every copy
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ekf_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    puts "FAIL: [llength $partitions] partition instances linked, 8 expected"
    exit 1
}
foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)

# Clocks are propagated only where the trees are built. Before that the SDC's port budgets count from
# the ideal edge.
set trees_built [expr {$::env(CHECK_STAGE) ne "placed"}]
if {$trees_built} {
    set ::clock_tree_built 1
}
read_sdc constraints/ekf_top.$::env(CHECK_MODE).sdc
if {$trees_built} {
    set_propagated_clock [all_clocks]
}
