source flow/lib/setup.tcl
read_db $::env(LAYOUT_DIR)/3_place.odb
read_sdc $::env(LAYOUT_DIR)/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# one corner to a session, so that no arc of the fast view takes the slow corner's delays
write_timing_model -library_name ekf_partition_$corner $::env(LAYOUT_DIR)/ekf_partition_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $::env(LAYOUT_DIR)/ekf_partition.lef
}
