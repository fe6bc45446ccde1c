# Memory clock skew of the bank: the clock arrival at each memory's clock pins against the mean
# arrival at the bank's registers, and the worst setup and hold slack of the memories' read and write
# paths, at one corner, from the bank's sign-off netlist and parasitics.

proc fail {message} {
  puts "memory clock: FAIL, $message"
  exit 1
}
foreach name {MEMORY_CORNER MEMORY_NETLIST MEMORY_SPEF MEMORY_SDC MEMORY_LIBRARIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(MEMORY_CORNER)
foreach file [concat [list $::env(MEMORY_NETLIST) $::env(MEMORY_SPEF) $::env(MEMORY_SDC)] $::env(MEMORY_LIBRARIES)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  suppress_msg 1212
  foreach library $::env(MEMORY_LIBRARIES) {
    read_liberty $library
  }
  read_verilog $::env(MEMORY_NETLIST)
  link_design pb_bank
  read_spef $::env(MEMORY_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MEMORY_SDC)
  set_propagated_clock [get_clocks {clk cfg_clk}]
  set_operating_conditions -analysis_type on_chip_variation

  # Mean arrival at the registers of clk, midway between early and late
  set memories [get_cells -filter "ref_name =~ fake*" *]
  if {[llength $memories] != 6} {
    fail "found [llength $memories] memories, not 6"
  }
  set sum 0.0
  set count 0
  foreach pin [get_pins */CLK] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || abs($late) > 1e6} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {$count < 1000} {
    fail "only $count register clock pins"
  }
  set mean [expr {$sum / $count}]
  puts [format "memory clock: %s registers %d, mean clk arrival %.1f ps" $corner $count $mean]

  # Each memory clock pin against that mean
  foreach memory $memories {
    foreach pin [get_pins -of_objects $memory -filter "is_clock"] {
      set at [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      puts [format "memory clock: %s pin %s %.1f ps, %+.1f ps from the registers" $corner [get_full_name $pin] $at [expr {$at - $mean}]]
    }
  }

  # Worst slack of the write paths (into the memories) and the read paths (out of them)
  set inputs [get_pins -of_objects $memories -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects $memories -filter "direction == output"]
  foreach {label check points} [list "write setup" max [list -to $inputs] "write hold" min [list -to $inputs] \
      "read setup" max [list -through $outputs] "read hold" min [list -through $outputs]] {
    set path [lindex [find_timing_paths -path_delay $check {*}$points] 0]
    if {$path eq ""} {
      fail "no $label path"
    }
    puts [format "memory clock: %s %s worst slack %.1f ps, %s to %s" $corner $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
} message]} {
  fail "stopped, $message"
}
exit 0
