# ASAP7 physical views

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the technology and the three Vt flavours
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
