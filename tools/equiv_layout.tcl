# Equivalence job for a layout netlist

set split [lsearch -exact $argv --]
set options [dict create -clock {} -remove {} -liberty {} -blackbox {}]
foreach {name value} [lrange $argv 0 [expr {$split - 1}]] {
  dict lappend options $name $value
}
set sources [lrange $argv [expr {$split + 1}] end]
set top [dict get $options -top]
set out_dir [dict get $options -out]
file mkdir $out_dir

# Read every threshold, since repair may take any of them
puts "equiv: $top, libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries {*}[dict get $options -liberty]
read_liberty $libraries

# Write the reference without the scan outputs, which only the layout drives
puts "equiv: $top, reference"
set box_options {}
foreach box [dict get $options -blackbox] {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $sources
remove_ports [dict get $options -remove]
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# Copy the netlist with the scan outputs turned into inner wires
puts "equiv: $top, netlist"
set channel [open [dict get $options -netlist]]
set text [read $channel]
close $channel
foreach port [dict get $options -remove] {
  regsub -all "(\[(,\]\\s*)${port}\\s*,\\s*" $text {\1} text
  regsub -all ",\\s*${port}(\\s*\\))" $text {\1} text
  regsub -all "\\moutput(\\s*\\\[\[^\]\]*\\\])?\\s+${port}\\s*;" $text "wire\\1 ${port};" text
}
set channel [open $out_dir/netlist.v w]
puts -nonewline $channel $text
close $channel

# Write the job, to run from the folder above with the inputs one folder below
set name [file tail $out_dir]
set job [open $out_dir/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$name/ref.v', '$name/ref.v.boxes'\]"
puts $job "  - \['$name/netlist.v', '$name/ref.v.boxes'\]"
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
puts $job "threads: [dict get $options -threads]"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$name/equiv.json'"
puts $job "log_file: '$name/equiv.log'"
close $job
puts "equiv: $top, job $out_dir/equiv.yaml"
