# Partition synthesis with gatesyn

# Read arguments
lassign $argv top sdc netlist stages
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
puts "synth: $top from [llength $sources] files"

# Read slow corner libraries, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read layout views for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar the cells that the router bars and the four-drive flop, which has no scan twin. Bar the full
# adder as well, since its weak sum output built the ECC parity trees as chains that missed the
# clock by 50 ps at placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* FAx1_ASAP7_75t_*}

# Keep every register of the source, with its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Elaborate
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, the always-enabled ones too
set_dont_touch [get_cells -hierarchical *u_icg]

# Build, keeping the steps as hints for the equivalence proof
synthesize -stages $stages
write_netlist $netlist

# Report
report_results
report_design_area
report_cell_usage -flat
report_estimate -path_count 10
