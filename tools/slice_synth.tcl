# Slice synthesis with gatesyn

# Read the bank's timing view ahead of the shared script, so that each bank stays a black box
puts "synth: bank view $::env(SLICE_BANK_LIB)"
read_liberty $::env(SLICE_BANK_LIB)
source [file join [file dirname [info script]] synth.tcl]
