# Slice constraints, functional mode

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, which keeps every scan flop and clock gate in its functional state.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the memories by 10%, since they have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# Write interface
set_input_delay {*}$core -max 424 [get_ports wr_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports wr_* -filter "direction == input"]
set_output_delay {*}$core -max 377 [get_ports wr_ready]
set_output_delay {*}$core -min 0 [get_ports wr_ready]

# Read interface
set_output_delay {*}$core -max 377 [get_ports rd_*]
set_output_delay {*}$core -min 0 [get_ports rd_*]

# Queue manager and scheduler links
set_input_delay {*}$core -max 519 [get_ports {qm_ready sch_valid sch_req*}]
set_input_delay {*}$core -min 0 [get_ports {qm_ready sch_valid sch_req*}]
set_output_delay {*}$core -max 519 [get_ports {qm_valid qm_desc* sch_ready}]
set_output_delay {*}$core -min 0 [get_ports {qm_valid qm_desc* sch_ready}]

# Ring
set_input_delay {*}$ring -max 3200 [get_ports {cfg_in_valid cfg_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {cfg_in_valid cfg_in_data*}]
set_output_delay {*}$ring -max 3200 [get_ports {cfg_out_valid cfg_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {cfg_out_valid cfg_out_data*}]

# Scan chains
# Leave the chain ports untimed in this mode, since they carry data only in shift mode.
set_input_delay {*}$core -max 471 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 471 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Bound the asynchronous resets by one core period into their synchronizers, and drop their hold
# check, since they may arrive at any time.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Bound each crossing between the two clocks by one core period, and drop its hold check, since the
# synchronizers sample it at an unrelated edge.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
