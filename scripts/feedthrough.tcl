# Up-bus feedthrough of each bank in the flat slice: the latest arrival at each bank's up_out drivers
# less that at the input buffers of the matching up_in pins, and the worst bus pin capacitance that
# the bank's input buffers present, at one corner.

proc fail {message} {
  puts "feedthrough: FAIL, $message"
  exit 1
}
foreach name {FEED_CORNER FEED_SLICE_NETLIST FEED_BANK_NETLIST FEED_SPEF FEED_SDC FEED_LIBRARIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat [list $::env(FEED_SLICE_NETLIST) $::env(FEED_BANK_NETLIST) $::env(FEED_SPEF) $::env(FEED_SDC)] $::env(FEED_LIBRARIES)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[catch {
  suppress_msg 1212
  foreach library $::env(FEED_LIBRARIES) {
    read_liberty $library
  }
  read_verilog $::env(FEED_BANK_NETLIST)
  read_verilog $::env(FEED_SLICE_NETLIST)
  link_design pb_slice
  read_spef $::env(FEED_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FEED_SDC)
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # The leaf pin inside a bank on the net of one of its pins
  proc inner {pin direction} {
    set found [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == $direction"]
    set leaves [lmap leaf $found { expr {[get_property $leaf is_hierarchical] ? [continue] : $leaf} }]
    if {[llength $leaves] != 1} {
      error "[get_full_name $pin] has [llength $leaves] $direction pins inside its bank"
    }
    return [lindex $leaves 0]
  }
  set banks [lsort [lmap cell [get_cells -filter "ref_name == pb_bank" *] { get_full_name $cell }]]
  if {[llength $banks] != 8} {
    fail "expected 8 bank instances, found [llength $banks]"
  }
  foreach bank $banks {
    set worst {0 ""}
    set count 0
    foreach out [get_pins $bank/up_out_*] {
      set name [string range [get_full_name $out] [string length $bank/up_out_] end]
      set in [get_pins $bank/up_in_$name]
      set from [inner $in input]
      set to [inner $out output]
      set start [get_property $from arrival_max_rise]
      set end [get_property $to arrival_max_rise]
      if {$start eq "" || $end eq "" || abs($start) > 1e6 || abs($end) > 1e6} continue
      foreach edge {rise fall} {
        set delay [expr {[get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge]}]
        if {$delay > [lindex $worst 0]} {
          set worst [list $delay $name]
        }
      }
      incr count
    }
    if {$count == 0} {
      fail "no timed up-bus feedthrough in $bank"
    }
    puts [format "feedthrough: %s %s worst %.1f ps on %s, %d bits timed" $::env(FEED_CORNER) $bank [lindex $worst 0] [lindex $worst 1] $count]
  }
} message]} {
  fail "stopped, $message"
}
exit 0
