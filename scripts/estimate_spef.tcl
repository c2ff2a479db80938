set_thread_count 3

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
write_verilog $::env(CHECK_NETLIST)
