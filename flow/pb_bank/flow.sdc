# Bank constraints for the layout flow

# Take the functional constraints, then free scan_en again. The flow then times the shift paths
# between neighbouring scan flops and repairs their hold, which sign-off checks in mode shift.
source $::env(BANK_SDC)
unset_case_analysis [get_ports scan_en]

# Leave scan_en itself untimed. It is static in both modes, and sign-off holds it by case analysis,
# but as a free input the repair took it for a hold path and strung delay cells along its tree.
set_false_path -from [get_ports scan_en]

# Time hold between the two clocks as well. In mode shift both ports carry one clock, so the
# crossings need the hold that the functional constraints leave out.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Give cfg_clk eight core periods, with its falling edge half a core period from the core clock's
# edges. Its rising edges then meet those of clk, as the one shift clock's do in mode shift, and the
# lock-up latches, which open on its falling edge, keep the half period that they have in mode shift.
# With the functional 8 ns the two clocks' edges drift apart over their common period, and in one
# pair the falling edge of cfg_clk came 2 ps after a rising edge of clk, which made the repair pad
# every lock-up latch's path to scan_out for a hold check that mode shift does not have.
create_clock -name cfg_clk -period 7544 -waveform {0 3300.5} [get_ports cfg_clk]

# In mode shift both pins carry the one shift clock, which the slice's two trees bring to a bank's
# pins apart: the cfg_clk pin up to 60 ps before the clk pin or up to 120 ps after it (Bank port
# budgets). Time the hold between the two clocks with that skew on top of the uncertainty, as the
# shift constraints do.
set_clock_uncertainty -hold 68 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 128 -from [get_clocks clk] -to [get_clocks cfg_clk]
