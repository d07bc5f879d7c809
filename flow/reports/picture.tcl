set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $lef_dir/$memory.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and M9 straps, without names; a routed layout is drawn smaller and without
# the supply layers, so that its signal wires show
set options [list -display_option {Misc/Instances/Names false}]
set width 1800
if {[info exists ::env(PICTURE_ROUTED)]} {
  set width 1000
  foreach layer {V7 M8 V8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
