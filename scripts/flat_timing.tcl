# Flat timing across the slice and its banks

proc fail {message} {
  puts "flat timing: FAIL, $message"
  exit 1
}

# Inputs
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
set corner [input FLAT_CORNER]
set mode [input FLAT_MODE]
set slice_netlist [input FLAT_SLICE_NETLIST]
set bank_netlist [input FLAT_BANK_NETLIST]
set spef [input FLAT_SPEF]
set sdc [input FLAT_SDC]
set libraries [input FLAT_LIBRARIES]
set report [input FLAT_REPORT]
foreach file [concat [list $slice_netlist $bank_netlist $spef $sdc] $libraries] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "flat timing: $mode mode at the $corner corner"

if {[catch {
  set started [clock seconds]

  # Read the cells and both netlists
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $bank_netlist
  read_verilog $slice_netlist
  link_design pb_slice

  # Check that every leaf cell has a timing view, since the link leaves a missing one a black box
  set unknown {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
      lappend unknown [get_property $cell ref_name]
    }
  }
  if {[llength $unknown]} {
    fail "[llength $unknown] cells have no timing view, [join [lrange [lsort -unique $unknown] 0 9] {, }]"
  }

  # Find the banks
  set banks [lsort [lmap cell [get_cells -filter "ref_name == pb_bank" *] { get_full_name $cell }]]
  puts "flat timing: [llength $banks] bank instances"
  if {[llength $banks] != 8} {
    fail "expected 8 bank instances, found [llength $banks]"
  }

  # Read the parasitics of both levels, joined at the bank pins. Reading each bank's own file
  # with -path instead leaves every net that crosses a bank pin with only the half read last.
  read_spef $spef

  # Check that every driver with a load is annotated
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }
  if {$partial} {
    fail "$partial drivers are annotated only in part"
  }
  set unloaded 0
  set missing {}
  foreach line [split [lindex [split [string map {"Found " "\x01Found "} $annotation] "\x01"] 1] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set nets [get_nets -quiet $name]
    } else {
      fail "cannot find the unannotated driver $name"
    }
    set loads 0
    foreach net $nets {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != $unloaded + [llength $missing]} {
    fail "cannot read the parasitic annotation report"
  }
  puts "flat timing: $unloaded unannotated drivers without a load, [llength $missing] with one"
  if {[llength $missing]} {
    fail "no parasitics for [llength $missing] loaded drivers, [join [lrange $missing 0 9] {, }]"
  }

  # Constrain the mode with the built trees
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  puts "flat timing: loaded and constrained in [expr {[clock seconds] - $started}] s"

  # Split the registers at the bank boundary
  set top_registers {}
  foreach bank $banks {
    set registers($bank) {}
  }
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[regexp {^(u_bank_\d+)/} $name -> bank]} {
      lappend registers($bank) $register
      set side($name) $bank
    } else {
      lappend top_registers $register
      set side($name) top
    }
  }
  set bank_registers [concat {*}[lmap bank $banks { set registers($bank) }]]
  puts "flat timing: [llength $top_registers] top registers, [llength $bank_registers] bank registers"

  # Group the register paths by the side of each end. One search then gives the worst path of
  # every group, which is far faster than a search from each register list.
  group_path -name top_to_bank -from $top_registers -to $bank_registers
  group_path -name bank_to_top -from $bank_registers -to $top_registers
  group_path -name inside_top -from $top_registers -to $top_registers
  foreach bank $banks {
    set others [concat {*}[lmap other $banks { expr {$other eq $bank ? {} : $registers($other)} }]]
    group_path -name inside_$bank -from $registers($bank) -to $registers($bank)
    group_path -name ${bank}_to_banks -from $registers($bank) -to $others
  }

  # Name the group of a path from the registers at its ends
  proc group_of {start end} {
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      return "ports"
    }
    foreach point {start end} {
      set instance [file dirname [set $point]]
      set $point [expr {[info exists ::side($instance)] ? $::side($instance) : "other"}]
    }
    if {"other" in [list $start $end]} {
      return "other paths"
    } elseif {$start eq "top" && $end eq "top"} {
      return "inside the top"
    } elseif {$start eq "top"} {
      return "top to bank"
    } elseif {$end eq "top"} {
      return "bank to top"
    } elseif {$start eq $end} {
      return "inside $start"
    }
    return "$start to other banks"
  }

  # Find the worst path of every group. Every search frees the paths of the one before, so each
  # path is read at once. Port paths are shown but not judged, because their budgets now count
  # from a mean clock arrival that takes in the bank registers, which the slice's sign-off sees
  # only through the bank's timing views.
  set required {"top to bank" "bank to top" "inside the top"}
  foreach bank $banks {
    lappend required "inside $bank"
  }
  set failed 0
  set file [open $report w]
  foreach check {max min} {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set begun [clock seconds]
    array unset worst
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set group [group_of $start $end]
      if {![info exists worst($group)] || $slack < [lindex $worst($group) 0]} {
        set worst($group) [list $slack $start $end]
      }
    }
    puts "flat timing: $label paths searched in [expr {[clock seconds] - $begun}] s"
    foreach group [lsort -unique [concat $required [array names worst]]] {
      if {![info exists worst($group)]} {
        puts "flat timing: $label, $group, no path found, FAIL"
        puts $file [format "%s\t%s\t%s\t%s\tnone" $mode $corner $label $group]
        set failed 1
        continue
      }
      lassign $worst($group) slack start end
      set verdict met
      if {$group eq "ports"} {
        set verdict "not judged"
      } elseif {$slack < 0} {
        set verdict VIOLATED
        set failed 1
      }
      puts [format "flat timing: %s, %s, worst slack %.1f ps, %s, %s to %s" $label $group $slack $verdict $start $end]
      puts $file [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $mode $corner $label $group $slack $start $end]
    }
  }
  close $file

  # Show the worst crossing paths in full
  foreach group {top_to_bank bank_to_top} {
    report_checks -path_group $group -path_delay min_max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  puts "flat timing: finished in [expr {[clock seconds] - $started}] s"
} message]} {
  fail "stopped, $message"
}

if {$failed} {
  fail "negative slack or a missing group in $mode mode at the $corner corner"
}
puts "flat timing: pass, $mode mode at the $corner corner"
exit 0
