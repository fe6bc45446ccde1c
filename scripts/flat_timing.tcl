# Flat timing across the slice and its banks

# Inputs
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}
set corner [input FLAT_CORNER]
set mode [input FLAT_MODE]
set slice_netlist [input FLAT_SLICE_NETLIST]
set bank_netlist [input FLAT_BANK_NETLIST]
set slice_spef [input FLAT_SLICE_SPEF]
set bank_spef [input FLAT_BANK_SPEF]
set sdc [input FLAT_SDC]
set libraries [input FLAT_LIBRARIES]
set report [input FLAT_REPORT]
foreach file [concat [list $slice_netlist $bank_netlist $slice_spef $bank_spef $sdc] $libraries] {
  if {![file readable $file]} {
    puts "flat timing: FAIL, cannot read $file"
    exit 1
  }
}
puts "flat timing: $mode mode at the $corner corner"

# Read the cells and both netlists
foreach library $libraries {
  read_liberty $library
}
read_verilog $bank_netlist
read_verilog $slice_netlist
link_design pb_slice

# Find the banks
set banks {}
foreach cell [get_cells -filter "ref_name == pb_bank" *] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
puts "flat timing: [llength $banks] bank instances"
if {[llength $banks] != 8} {
  puts "flat timing: FAIL, expected 8 bank instances"
  exit 1
}

# Read the parasitics, the banks by instance
read_spef $slice_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
report_parasitic_annotation

# Time with the built trees
read_sdc $sdc
set_propagated_clock [all_clocks]

# Collect the registers on each side of the bank boundary
set top_registers {}
set bank_registers {}
foreach register [all_registers -cells] {
  if {[string match u_bank_*/* [get_full_name $register]]} {
    lappend bank_registers $register
  } else {
    lappend top_registers $register
  }
}
puts "flat timing: [llength $top_registers] top registers, [llength $bank_registers] bank registers"

# Report the worst paths through the boundary and inside the levels
set failed 0
set file [open $report w]
foreach check {max min} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  set into [find_timing_paths -from $top_registers -to $bank_registers -path_delay $check -group_path_count 1 -sort_by_slack]
  set out_of [find_timing_paths -from $bank_registers -to $top_registers -path_delay $check -group_path_count 1 -sort_by_slack]
  set all [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  foreach {scope paths} [list "top to bank" $into "bank to top" $out_of all $all] {
    if {[llength $paths] == 0} {
      puts "flat timing: FAIL, no $label path found, $scope"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= 0 ? "met" : "VIOLATED"}]
    if {$slack < 0} {
      set failed 1
    }
    puts [format "flat timing: %s, %s, worst slack %.1f ps, %s, %s to %s" $label $scope $slack $verdict $start $end]
    puts $file [format "%s %s %s %s %.1f %s %s" $mode $corner $label [string map {" " _} $scope] $slack $start $end]
  }
}
close $file

# Show the worst crossing paths in full
report_checks -from $top_registers -to $bank_registers -path_delay min_max -format full_clock_expanded -digits 1
report_checks -from $bank_registers -to $top_registers -path_delay min_max -format full_clock_expanded -digits 1

if {$failed} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: pass"
