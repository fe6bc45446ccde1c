# Slice set-up before the final report

# Give M8 and M9 the extraction rules' resistance. The platform leaves them at none, which stops the
# power grid analysis of the mesh.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
