# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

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

# measurement link, west edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {meas_valid meas_data*}]
set_load 2 [get_ports meas_ready]

# result link, east edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports res_ready]
set_load 10 [get_ports {res_valid res_data*}]

# register interface, north edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_load 5 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]

# clocks, resets and test ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in*}]
set_load 5 [get_ports scan_out*]

# port budgets
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

set_input_delay {*}$core_arrival -max 560 [get_ports {meas_valid meas_data*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {meas_valid meas_data*}]
set_output_delay {*}$core_arrival -max 560 [get_ports meas_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports meas_ready]

set_input_delay {*}$core_arrival -max 625 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 625 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_valid res_data*}]

set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]

# Scan ports take a quarter of the shift period each way.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_arrival -max 2500 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 2500 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$fabric_arrival -max 2500 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric_arrival -max 2500 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[5]}]

# asynchronous resets
# Each reset wire is bounded to one period instead of taking an input delay, because either reset
# can be asserted at any time and is released through a reset synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# commit request, fabric to core
# The pending flag's wire is bounded to one core period with no hold check, because the two-flop
# synchronizer samples this level at any phase.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins {u_commit_sync.stage1*/D}]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_commit_sync.stage1*/D}]

# status flags and commit acknowledge, core to fabric
# The five flag wires are bounded to one core period so that they arrive together. Hold is not
# checked because the two-flop synchronizer samples each level at any phase.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_status_sync.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_status_sync.stage1*/D}]

# shadow words, fabric to core
# The copy's data is bounded to one core period with no hold check. The slave refuses writes to the
# shadow words while a commit is pending and the copy reads them only after the synchronized request,
# so they are stable when captured.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins {u_param_copy.param_data*/D}]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_param_copy.param_data*/D}]
