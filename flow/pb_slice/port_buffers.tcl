# Slice input port buffers after global placement

# The flow buffers every input port before global placement, but the design repair inside timing-driven
# placement may take such a buffer out again and leave the port driving logic, which sign-off's
# electrical check fails (wr_valid into an AND gate, on the slice layouts of 0d822ae). Give each input
# port that drives anything but one buffer a buffer of its own beside its pin, and keep later repairs
# off the short net between them. The clock ports and scan_en have trees of their own; outputs keep
# their drivers as repair leaves them.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
if {$port_master eq "NULL"} {
  error "port buffers: no BUFx3_ASAP7_75t_SL"
}
set core [$block getCoreArea]
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk cfg_clk scan_en}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  # The buffer takes every load of the pin's net, and stands inside the core nearest to the pin
  set index [llength $added]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  set out [odb::dbNet_create $block port_buffer_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend added [$bterm getName]
}
puts "port buffers: [llength $added] input ports buffered again: $added"
