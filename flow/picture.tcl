set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
set replay_ram fakeram_256x64
if {[info exists ::env(PTA_PART)] && $::env(PTA_PART) eq "derivative"} {
  set replay_ram fakeram_256x128
}
foreach lef [list asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
             $replay_ram fakeregfile_128x64] {
  read_lef $platform/$lef.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply grid
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
