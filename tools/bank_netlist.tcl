# Placed bank netlist for the equivalence proof

# Read the placed bank and take off its scan outputs, which the reference leaves out
read_db $::env(BANK_NETLIST_DB)
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "netlist: $removed scan outputs taken off"
if {$removed == 0} {
  error "netlist: no scan output found"
}
write_verilog $::env(BANK_NETLIST_OUT)
