source flow/lib/setup.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the partition's supply pins, joined from above by the top's via stacks. The strap
# pitches meet the partition's 1.0% drop budget at about 1.6 W/mm2.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 3.904 -pitch 8.64 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The store macros' M4 supply pins are taken up by the M5 straps that cross them.
define_pdn_grid -name store -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid store -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(LAYOUT_DIR)/2_pdn.odb
write_def $::env(LAYOUT_DIR)/2_pdn.def
