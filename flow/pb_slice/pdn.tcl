# Slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Slice grid, whose supply pins are the M9 straps under the bumps
define_pdn_grid -name slice -voltage_domains CORE -pins M9

# Cell rails on M1 and M2, and the strip's straps on M5 and M6, as in the bank
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2

# Upright M7 straps over the whole die, which cross every bank's M6 supply pins
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.4

# Dense mesh on M8 and M9, which carry no signals. M9 has 0.4 ohm a square and a width limit of
# 2 um, so each rail takes a 1.5 um strap every 5 um on both layers, and every bump lands on the
# three straps of its rail under its pad.
add_pdn_stripe -grid slice -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid slice -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0

# Join the layers, with the via pitches that keep the V6 and V8 cuts apart
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114 -max_rows 3 -max_columns 3

# Join each bank's M6 supply pins to the M7 straps that cross it
define_pdn_grid -name banks -voltage_domains CORE -macro -cells pb_bank -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
