# Bank set-up before the clock tree

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's average
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the tree, which would otherwise give them a macro tree of their
# own and clock them well ahead of the registers. The repair hook hangs them on the register tree.
set block [ord::get_db_block]
set ::bank_macro_clocks {}
foreach port {clk cfg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::bank_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $port]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::bank_macro_clocks] memory clock pins taken off the tree"

# Swap each clock gate for its SLVT twin. The gates sit near the root and see the clock about 170 ps
# before the registers, so the up-bus enable misses their setup time, which is 25 ps shorter in SLVT.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9p]+(DC)?)_ASAP7_75t_(R|L)$} $name -> base]} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    error "clock tree: no SLVT twin of $name"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "clock tree: $swapped clock gates swapped to SLVT"
