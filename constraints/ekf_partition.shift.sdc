# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift
set_case_analysis 1 [get_ports scan_en]   ;# every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_mode] ;# test logic is active for the whole shift

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store macros take a wider derate because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# budgets for pins registered on both sides
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set clocked_inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$core_arrival -max 625 $clocked_inputs
set_input_delay {*}$core_arrival -min 30 $clocked_inputs
set_output_delay {*}$core_arrival -max 625 [all_outputs]
set_output_delay {*}$core_arrival -min 30 [all_outputs]
