# Bank picture

# Read the views and the placed layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BANK_DEF)

# Draw the cells and pins, leaving out the supply straps that would cover them
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(BANK_IMAGE)
