# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and pins without the power grid
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
