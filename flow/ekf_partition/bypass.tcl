source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/bypass_report.tcl
read_db $::env(LAYOUT_DIR)/final.odb
report_bypass_depth {u_store.record*} 4
