# Netlist and estimated parasitics of a placed level

# Take the placed DEF, the extra views and the outputs from the environment
foreach name {VIEW_DEF VIEW_NETLIST VIEW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "placed_views: FAIL, $name is not set"
    exit 1
  }
}
set extra_lefs [expr {[info exists ::env(VIEW_LEFS)] ? $::env(VIEW_LEFS) : ""}]
set extra_libs [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : ""}]
foreach file [concat $::env(VIEW_DEF) $extra_lefs $extra_libs] {
  if {![file isfile $file]} {
    puts "placed_views: FAIL, missing input $file"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lef $extra_lefs {
  read_lef $lef
}

# Read the slow cells, which give the bus ports of every master
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach lib $extra_libs {
  read_liberty $lib
}

# Read the placement
puts "placed_views: reading $::env(VIEW_DEF)"
read_def $::env(VIEW_DEF)

# Write the netlist, then the wires estimated from placement
file mkdir [file dirname $::env(VIEW_NETLIST)]
write_verilog $::env(VIEW_NETLIST)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
puts "placed_views: wrote $::env(VIEW_NETLIST) and $::env(VIEW_SPEF)"
