# The worst setup and hold endpoints of a routed netlist with its parasitics, one line a path, for
# comparing two timers or two settings of one timer on the same inputs

proc fail {message} {
  puts "timer slack: FAIL, $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
set netlists [input SLACK_NETLISTS]
set top [input SLACK_TOP]
set spef [input SLACK_SPEF]
set sdc [input SLACK_SDC]
set libraries [input SLACK_LIBRARIES]
set report [input SLACK_REPORT]
set count [expr {[info exists ::env(SLACK_ENDPOINTS)] ? $::env(SLACK_ENDPOINTS) : 2000}]
foreach file [concat $netlists [list $spef $sdc] $libraries] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  set started [clock seconds]
  catch {suppress_msg 1212}
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  read_spef $spef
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
  puts "timer slack: loaded in [expr {[clock seconds] - $started}] s"

  # The worst path to each of the worst endpoints, read at once since each search frees the last
  set file [open $report.new w]
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set lines 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} continue
      puts $file [format "%s\t%.2f\t%s\t%s" $check $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      incr lines
    }
    if {$lines == 0} {
      fail "no $check paths"
    }
    puts "timer slack: $lines $check paths"
  }
  close $file
  file rename -force $report.new $report
  puts "timer slack: finished in [expr {[clock seconds] - $started}] s, written to $report"
} message]} {
  fail "stopped, $message"
}
exit 0
