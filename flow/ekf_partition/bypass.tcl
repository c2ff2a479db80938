source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/bypass_report.tcl
read_db $::env(LAYOUT_DIR)/final.odb
# the specification's four gates, unless a check of this script asks for fewer
set most 4
if {[info exists ::env(BYPASS_MOST)]} {
    set most $::env(BYPASS_MOST)
}
report_bypass_depth {u_store.record*} $most
