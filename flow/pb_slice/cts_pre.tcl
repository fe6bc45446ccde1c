# Slice set-up before the clock trees

# Estimate clock wires on M5, where the trees are routed, rather than at the platform's average
set_wire_rc -clock -layer M5

# Swap each clock gate for its SLVT twin, as the bank does. The ingress gates sit near the root of
# their word's tree and see the clock well before the registers that they gate, and the enable from
# wr_valid missed their setup time by up to 11.8 ps on the router's reading of the slice rebuilt with
# 93ef31e (u_ingress.g_word[2].g_part[3].u_gate.u_icg, slow corner); SLVT gates need about 25 ps less.
set block [ord::get_db_block]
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

# Take the banks' clock pins off both clocks, so that the tree builder makes compact trees of the
# strip's own registers. The trunks to the banks are built once those trees stand, and the top
# layers are kept for trunk nets, which reach no register.
set ::slice_bank_pins 0
foreach port {clk cfg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    $iterm disconnect
    incr ::slice_bank_pins
  }
}
puts "clock tree: $::slice_bank_pins bank clock pins taken off the trees"
set_routing_layers -signal M2-M7 -clock M6-M7
