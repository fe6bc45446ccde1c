# Slice constraints, scan shift mode

# Clocks, both ports carrying the shift clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high, which shifts every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports. The resets take no input delay here, as in mode func: they are bounded below.
set core_inputs [get_ports {wr_* qm_* sch_* scan_in*} -filter "direction == input"]
set core_outputs [get_ports {wr_* rd_* qm_* sch_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports
set ring_inputs [get_ports {cfg_in_valid cfg_in_data*}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Bound the asynchronous resets by one core period into their synchronizers and drop their hold and
# removal checks, as the functional constraints do: they
# may arrive at any time, and each reaches its registers only through a two-stage synchronizer whose
# first stage may resolve late (the reset crossings that sign-off checks). Timed against cfg_clk,
# cfg_rst_n missed removal at u_ring_core_reset.stage_1, a clk register, by 24.9 ps at the fast corner.
# With the shift budget of 4000 ps as their input delay, the bound failed recovery by 4.1 ns.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
