# ASAP7 platform views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}

# Read the cell timing of one corner
puts "platform: reading $corner libraries"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}

# Set wire parasitics
source $platform_dir/setRC.tcl
