# Slice constraints for the layout flow

# Take the functional constraints
source $::env(SLICE_SDC)

# Time what mode shift checks with one clock on both ports, so that the flow repairs its hold: the
# shift paths, with scan_en free, the scan ports, the crossings and the release of the resets. No
# repair then takes scan_en for a constant either.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]

# Ask 50 ps more hold of the scan inputs and the resets than their budget, and time the release of
# cfg_rst_n against clk, as mode shift does with one clock on both ports. The first register behind
# each of these ports stands next to it, and sign-off, which takes the mean clock arrival of the routed
# layout, found such paths short by up to 27 ps with no extra hold here and by 0.3 ps with 30. The
# delays replace those of the first reading, which knew no tree; added to them, they asked the resets
# for 450 ps of hold and broke their own bound.
set_input_delay {*}$core -min -50 [get_ports {scan_in* rst_n cfg_rst_n}]

# Bound the scan returns from the top banks to the south edge, the bank's own 250 ps included. They
# leave the banks' lock-up latches half a shift cycle late, and mode shift then leaves them about
# 1.2 ns, which long chains of small repeaters overran.
unset_output_delay -clock clk [get_ports scan_out*]
set_max_delay 800 -ignore_clock_latency -to [get_ports scan_out*]
