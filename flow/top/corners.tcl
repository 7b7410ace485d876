# Top slow and fast corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
define_corners SS FF
foreach corner {SS FF} {
  puts "corners: reading $corner libraries"
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
  }

  # The event memory has a typical view only, which the SDC derates
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner SS $::env(TILE_LIB)
read_liberty -corner FF $::env(TILE_LIB_FF)
source $platform_dir/setRC.tcl
