# A timing script of scripts/ in laypnr's timer, with the inputs of a gate that carry one signal timed
# as switching together (JOINT_INPUTS=1, laypnr's default) or one by one (0), as the open timer times
# them. JOINT_SCRIPT names the script: scripts/timer_arc.tcl or scripts/timer_slack.tcl.

foreach name {JOINT_INPUTS JOINT_SCRIPT} {
  if {![info exists ::env($name)]} {
    puts "timer joint: FAIL, $name is not set"
    exit 1
  }
}
if {$::env(JOINT_INPUTS) ni {0 1} || ![file isfile $::env(JOINT_SCRIPT)]} {
  puts "timer joint: FAIL, JOINT_INPUTS must be 0 or 1 and JOINT_SCRIPT a file"
  exit 1
}
set_joint_inputs $::env(JOINT_INPUTS)
puts "timer joint: laypnr, set_joint_inputs $::env(JOINT_INPUTS)"

# The arcs of the tied inputs A2 and A3 again at the input slews of ARC_SLEWS, which laypnr's
# report_dcalc takes with -from_slew
proc arc_more {cell driver} {
  if {![info exists ::env(ARC_SLEWS)]} return
  foreach pin {A2 A3} {
    foreach slew $::env(ARC_SLEWS) {
      foreach check {max min} {
        puts "timer arc: report_dcalc -from [get_full_name $cell]/$pin -to [get_full_name $driver] -$check -from_slew $slew"
        report_dcalc -from [get_pins [get_full_name $cell]/$pin] -to $driver -$check -from_slew $slew -digits 3
      }
    }
  }
}
source $::env(JOINT_SCRIPT)
