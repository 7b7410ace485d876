# Four-state reset check

source [file join [file dirname [info script]] common.tcl]
set check reset_x
set options [parse_options $check $argv {
  top rtl
  tile rtl
  out build/checks/reset_x/rtl
  seed 1
  sim ""
  patch ""
}]
set out [dict get $options out]
set top_source [dict get $options top]
set tile_source [dict get $options tile]
set patch [dict get $options patch]
set sim [dict get $options sim]
puts "$check: top from $top_source, tiles from $tile_source, into $out"

# Find the simulator
if {$sim eq ""} {
  fail $check "no simulator command given (--sim)"
}
require_files $check [list [lindex $sim 0]]
file delete -force $out
file mkdir $out

# Copy the RTL and apply the patch
set root .
if {$patch ne ""} {
  require_files $check [list $patch]
  set root $out/source
  file mkdir $root
  file copy rtl $root/rtl
  puts "$check: applying [file tail $patch] to a copy of the RTL"
  if {[catch {exec patch -p1 --batch --forward -d $root < $patch} message]} {
    fail $check "patch [file tail $patch] does not apply: $message"
  }
}

# Gather the sources
set files [list [file normalize checks/reset_x_tb.sv]]
if {$top_source eq "rtl"} {
  set top_files [design_files $check designs/saf_top.json $root]
  set top_files [lsearch -all -inline -not -glob $top_files */rtl/tile/*]
} else {
  require_files $check [list $top_source]
  set top_files [list $top_source]
}
if {$tile_source eq "rtl"} {
  set tile_files [lsearch -all -inline -glob [design_files $check designs/saf_tile.json $root] */rtl/tile/*]
} else {
  require_files $check [list $tile_source]
  set tile_files [list $tile_source]
}
lappend files {*}$top_files {*}$tile_files
if {$top_source eq "rtl" || $tile_source eq "rtl"} {
  lappend files $root/rtl/saf_pkg.sv $root/rtl/saf_clock_gate.sv
}
# Take the project's cell models with the RTL, the kit's cells with a netlist
set models [lsort [glob -nocomplain sim/*.sv]]
if {$top_source eq "rtl" && $tile_source eq "rtl"} {
  lappend files {*}$models
} else {
  lappend files {*}[lsearch -all -inline -not -glob $models *_ASAP7_75t_*] [write_cell_models $check $out/cells.v]
}
require_files $check $files

# Name the tiles' outputs in the top
# A netlist keeps the generate scope in an escaped instance name.
set probes [open $out/tile_probes.svh w]
for {set tile 0} {$tile < 16} {incr tile} {
  if {$top_source eq "rtl"} {
    set instance "dut.g_tile\[$tile\].u_tile"
  } else {
    set instance "dut.\\g_tile\[$tile\].u_tile "
  }
  foreach port {sum_valid sum_frame} {
    puts $probes "  assign tile_$port\[$tile\] = $instance.$port;"
  }
}
close $probes

# Write the file list
set list_file $out/files.f
set channel [open $list_file w]
puts $channel "+incdir+[file normalize $out]"
foreach file [lsort -unique $files] {
  puts $channel [file normalize $file]
}
close $channel
puts "$check: [llength [lsort -unique $files]] source files"

# Simulate from an unknown start
puts "$check: simulating, seed [dict get $options seed]"
set code [run_logged [list {*}$sim reset_x_tb [dict get $options seed] $list_file] $out/sim.log]

# Judge by the testbench's verdict and the exit code together
set channel [open $out/sim.log]
set log [read $channel]
close $channel
if {$code != 0 && ![regexp {reset_x: FAIL} $log]} {
  fail $check "the simulator ended with code $code, see $out/sim.log"
}
if {[regexp {reset_x: FAIL} $log]} {
  fail $check "unknown control output after reset, see $out/sim.log"
}
if {$code != 0 || ![regexp {reset_x: PASS} $log]} {
  fail $check "no verdict from the testbench, see $out/sim.log"
}
puts "$check: PASS"
