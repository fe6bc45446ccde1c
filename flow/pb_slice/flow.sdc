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

# Hold each bank bus input to the bank's own minimum budget, counted from the mean clock arrival at
# the bank's registers, as the bank's constraints give it in both modes. The bank is a timing view
# here, so each budget is checked from the rising edge at the bank's clk pin, with the view's mean
# insertion behind the pin at the fast corner added. The slow corner's insertion is longer, so that
# corner is checked with room to spare. The bank's own hold checks already take the clock's hold
# uncertainty, which the timer adds to each check here, so it is taken off again. The timer holds
# a data check against the data of the next cycle, so each check carries one clock period as well.
proc slice_bank_setting {expression} {
  set found ""
  foreach file $::env(SLICE_BANK_SDCS) {
    set source [open $file]
    foreach line [split [read $source] "\n"] {
      if {[regexp $expression $line -> value]} {
        set found [expr {$found eq "" ? $value : max($found, $value)}]
      }
    }
    close $source
  }
  if {$found eq ""} {
    error "flow constraints: no line of the bank's constraints matches $expression"
  }
  return $found
}
set bank_hold_uncertainty [slice_bank_setting {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]$}]
set source [open $::env(SLICE_BANK_HOLD_INSERTION)]
set bank_hold_insertion ""
foreach line [split [read $source] "\n"] {
  if {[lindex $line 0] eq "clk"} { set bank_hold_insertion [lindex $line 1] }
}
close $source
if {![string is double -strict $bank_hold_insertion]} {
  error "flow constraints: no clk insertion in $::env(SLICE_BANK_HOLD_INSERTION)"
}
foreach pattern {up_in_* dn_in_*} {
  set budget [slice_bank_setting "^set_input_delay \\S+ -min (\[0-9.\]+) \\\[get_ports [string map {* \\*} $pattern]\\\]\$"]
  set hold [expr {$budget + $bank_hold_insertion - $bank_hold_uncertainty + [get_property [get_clocks clk] period]}]
  foreach bank [get_cells -filter "ref_name == pb_bank" *] {
    set name [get_full_name $bank]
    set_data_check -rise_from [get_pins $name/clk] -to [get_pins $name/$pattern] -hold $hold
  }
}
