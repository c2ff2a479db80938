source flow/lib/setup.tcl
set_thread_count 4
source flow/ekf_top/reports.tcl
read_db $::env(LAYOUT_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# M8 and M9 carry only the supply mesh, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M6-M7

# north-edge inputs
# These nets run 130 um down the middle channel side by side from the ports' BUFx2 drivers. With the
# coupling of their neighbours, sign-off read up to 320.8 ps of slew at their first buffers, at a
# limit of 320 ps. Double spacing takes most of that coupling away.
create_ndr -name channel_input -spacing {M5 0.048 M6 0.064 M7 0.064}
set die_top [[[ord::get_db_block] getDieArea] yMax]
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    foreach pin [$port getBPins] {
        if {[[$pin getBBox] yMax] == $die_top} {
            assign_ndr -ndr channel_input -net [$net getName]
            break
        }
    }
}

global_route -congestion_report_file $::env(LAYOUT_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks "global route"

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -hold
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_budget "global route"
report_slacks "global route repair"
report_cells "global route"
check_antennas

write_db $::env(LAYOUT_DIR)/5_1_grt.odb
