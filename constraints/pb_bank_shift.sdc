# Bank constraints, scan shift mode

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

# Core ports
set core_inputs [get_ports {up_in_* dn_in_* rst_n cfg_core_rst_n bank_row* scan_in*}]
set core_outputs [get_ports {up_out_* dn_out_* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 [get_ports {rst_n cfg_core_rst_n bank_row* scan_in*}]

# The buses reach the pins through the same launch registers and wires as in mode func, so their
# minimum budgets are the functional ones (Bank port budgets).
set_input_delay {*}$core -min 3 [get_ports up_in_*]
set_input_delay {*}$core -min 8 [get_ports dn_in_*]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports
set ring_inputs [get_ports {cfg_rst_n cfg_in_valid cfg_in_data*}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Both pins carry the one shift clock, which the slice's two trees bring to a bank's pins apart: the
# cfg_clk pin up to 60 ps before the clk pin or up to 120 ps after it (Bank port budgets). Time the
# hold between the two clocks with that skew on top of the uncertainty.
set_clock_uncertainty -hold 68 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 128 -from [get_clocks clk] -to [get_clocks cfg_clk]
