# Synthesis with gatesyn

set split [lsearch -exact $argv --]
set options [dict create -blackbox {} -reset {} -liberty {} -clock {}]
foreach {name value} [lrange $argv 0 [expr {$split - 1}]] {
  dict lappend options $name $value
}
set sources [lrange $argv [expr {$split + 1}] end]
set top [dict get $options -top]
set out_dir [dict get $options -out]
set threads [dict get $options -threads]
file mkdir $out_dir
set_thread_count $threads

# Read the SS libraries, LVT first so that flip-flops and clock buffers are LVT
puts "synth: $top, libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Read macro libraries last, since the first library sets the units
lappend libraries {*}[dict get $options -liberty]
read_liberty $libraries

# Bar flip-flops without a scan twin, scan flip-flops, and the platform's barred sizes
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Keep every register of the RTL under its own name and value
set_design_rules -same_polarity
if {[llength [dict get $options -reset]]} {
  set_reset_inputs [dict get $options -reset]
}
set_register_policy keep
set_keep_registers

# Read the design, with the hardened blocks as black boxes
puts "synth: $top, reading [llength $sources] sources"
set box_options {}
foreach box [dict get $options -blackbox] {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $sources
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build
puts "synth: $top, building"
synthesize -stages $out_dir/stages

# Report
report_results
report_results > $out_dir/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_check_types -violators > $out_dir/checks.rpt
report_cell_usage > $out_dir/cells.rpt

# Write the netlist and the reference for the equivalence check
puts "synth: $top, writing $out_dir"
write_netlist $out_dir/synth.v
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# Write the equivalence job, to run from the folder above with the inputs one folder below
set name [file tail $out_dir]
set job [open $out_dir/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$name/ref.v', '$name/ref.v.boxes'\]"
puts $job "  - \['$name/synth.v', '$name/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock [dict get $options -clock] {format '%s' $clock}] {, }]\]"
if {[llength [dict get $options -clock]] > 1} {
  # Crossings are left to sign-off, since the checker's pulse guard takes one clock
  puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$name/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$name/equiv.json'"
puts $job "log_file: '$name/equiv.log'"
close $job
puts "synth: $top, done"
