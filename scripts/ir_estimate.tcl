set_thread_count 3

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# M8 and M9 take the values of the kit's extraction rules, because the platform leaves them without
# resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
estimate_parasitics -placement

# store macros, all active
foreach macro [get_cells -filter "ref_name == fakeram_256x64" *] {
    set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$::env(MACRO_MW) * 1e-3}]
}

# partition power at the top
if {[info exists ::env(BLOCK_POWER_W)]} {
    foreach partition [get_cells -filter "ref_name == ekf_partition" *] {
        set_pdnsim_inst_power -inst [get_full_name $partition] -power $::env(BLOCK_POWER_W)
    }
}

report_power
foreach net {VDD VSS} {
    if {[info exists ::env(VSRC_DIR)]} {
        analyze_power_grid -net $net -vsrc $::env(VSRC_DIR)/$net.vsrc
    } else {
        analyze_power_grid -net $net -source_type STRAPS
    }
}
