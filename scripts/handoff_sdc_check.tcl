# Read-back of a hand-off SDC: the timer reads it with the level's netlist and slow-corner SPEF, without
# a warning, and finds its clocks and port budgets

proc fail {message} {
  puts "sdc check: FAIL, $message"
  exit 1
}
foreach name {SDC_CHECK SDC_LEVEL SDC_LIBRARIES SDC_NETLISTS SDC_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set sdc $::env(SDC_CHECK)
foreach file [concat [list $sdc $::env(SDC_SPEF)] $::env(SDC_NETLISTS)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

if {[catch {
  suppress_msg 1212
  foreach library $::env(SDC_LIBRARIES) {
    read_liberty $library
  }
  foreach netlist $::env(SDC_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(SDC_LEVEL)
  read_spef $::env(SDC_SPEF)
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set said [sta::redirect_string_end]
  if {$status} {
    fail "reading $sdc: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $said line]} {
    fail "reading $sdc: $line"
  }
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {![llength $clocks]} {
    fail "$sdc defines no clock"
  }
  set source [open $sdc]
  set text [read $source]
  close $source
  set budgets [regexp -all -line {^set_(input|output)_delay } $text]
  if {$budgets == 0} {
    fail "$sdc has no port budget"
  }
  puts [format "sdc check: %s, clocks %s, %d port budgets, setup WNS %.1f ps, hold WNS %.1f ps at the slow corner" \
    [file tail $sdc] [join $clocks {, }] $budgets [worst_slack -max] [worst_slack -min]]
} message]} {
  fail "stopped, $message"
}
puts "sdc check: pass, $sdc"
exit 0
