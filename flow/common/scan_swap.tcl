# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan swap: port $scan_enable_port drives no net"
}

# Replace every plain flop by the scan flop of its Vt and drive
# SI takes the D net until the chains are stitched, so the flop captures the
# same value in both modes. A tie net of several thousand pins would pull
# every flop together in global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  $inst rename ${name}.plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    [$scan_inst findITerm SI] connect $data_net
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
