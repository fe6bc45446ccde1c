# Bank constraints, functional mode

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]

# Time the up bus feedthrough on a virtual copy of clk, which has no latency, so that its bound runs
# from pin to pin before and after the clock tree.
create_clock -name up_bus -period 943

# Uncertainty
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

# Up bus. The minimum budgets here and on the down bus are the earliest arrival and the latest hold
# requirement that the slice gives a bank's pins at the fast corner, less a guard (Bank port budgets).
set_input_delay {*}$core -max 560 [get_ports up_in_*]
set_input_delay {*}$core -min 3 [get_ports up_in_*]
set_input_delay -clock up_bus -max 0 -add_delay [get_ports up_in_*]
set_input_delay -clock up_bus -min 0 -add_delay [get_ports up_in_*]

# Bound the unregistered up bus to 150 ps from pin to pin, so that the strip and three banks fit
# one cycle.
set_max_delay 150 -from [get_clocks up_bus] -to [get_ports up_out_*]

# Leave the registers to their own clocks, since up_bus serves only the feedthrough bound.
set_false_path -from [get_clocks up_bus] -to [get_clocks {clk cfg_clk}]

# Down bus
set_input_delay {*}$core -max 315 [get_ports dn_in_*]
set_input_delay {*}$core -min 8 [get_ports dn_in_*]
set_output_delay {*}$core -max 615 [get_ports dn_out_*]
# Hold the down bus output for no time after the mean clock. Between banks the slice needs far less
# (Bank port budgets), and where the top's read sequencer captures the bottom row's output, the slice
# repairs that hold on its own side of the pin, once in two banks rather than in all eight.
set_output_delay {*}$core -min 0 [get_ports dn_out_*]

# Core resets and row strap
set_input_delay {*}$core -max 350 [get_ports {rst_n cfg_core_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_n cfg_core_rst_n}]
set_input_delay {*}$core -max 100 [get_ports bank_row*]
set_input_delay {*}$core -min 0 [get_ports bank_row*]

# Ring
set_input_delay {*}$ring -max 3200 [get_ports {cfg_rst_n cfg_in_valid cfg_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {cfg_rst_n cfg_in_valid cfg_in_data*}]
set_output_delay {*}$ring -max 3200 [get_ports {cfg_out_valid cfg_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {cfg_out_valid cfg_out_data*}]

# Scan chains
set_input_delay {*}$core -max 471 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 471 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Bound each crossing between the two clocks by one core period, and drop its hold check, since the
# synchronizers sample it at an unrelated edge.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
