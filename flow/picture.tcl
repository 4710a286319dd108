# Layout picture
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
