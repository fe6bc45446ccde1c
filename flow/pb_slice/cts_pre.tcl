# Slice set-up before the clock trees

# Estimate clock wires on M5, where the trees are routed, rather than at the platform's average
set_wire_rc -clock -layer M5
