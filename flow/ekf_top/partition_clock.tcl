source flow/lib/setup.tcl
set_thread_count 4
source flow/ekf_top/reports.tcl
read_db $::env(PARTITION_DIR)/final.odb
read_sdc constraints/ekf_partition.func.sdc
read_spef $::env(PARTITION_DIR)/ekf_partition_SS.spef
set_propagated_clock [all_clocks]

# The top's tap drives the clock pin, in place of the port driver of the partition's constraints.
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL -pin Y [get_ports core_clk]

# mean late arrival at the clock sinks
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set late [late_arrival $pin core_clk]
    if {$late ne ""} {
        lappend arrivals $late
    }
}
lassign [statistics $arrivals] first mean last
puts [format "partition clock sinks: %d, %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] $first $last $mean]
set record [open $::env(LAYOUT_DIR)/partition_latency.txt w]
puts $record [format %.1f $mean]
close $record
