source flow/lib/setup.tcl
set_thread_count 4
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cuts from M5 up are spread, because the default via arrays break the cut spacing of V6 to V8.
# Each stack is limited in rows or columns of cuts, because its pads on M6 and M7 may be at most
# 0.64 um across the layer's direction, which full strap crossings broke 2,025 times in sign-off's DRC.
# The spine's M5 straps are dense, because 0.12 um every 4.32 um gave 3.5% of drop on VSS in the
# spine against 1.7% now. The M9 straps are narrow and dense so that the narrowed stacks stand close
# together over the partitions. At 1.6 um every 20 um, the centres of the second column lay 29 um
# from the nearest strap under a VDD bump, and VDD dropped 3.5% there.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.0 -spacing 1.5 -pitch 5.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells ekf_partition -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_columns 5

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(LAYOUT_DIR)/2_pdn.odb
write_def $::env(LAYOUT_DIR)/2_pdn.def
