# Routed top views

set build_dir $::env(TOP_BUILD_DIR)
set_thread_count $::env(THREADS)

# Load one corner only, so every arc of the view is of that corner
set corner $::env(CORNER)
set suffix [string tolower $corner]
read_db $build_dir/6_final.odb
source $::env(FLOW_DIR)/common/platform.tcl
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TILE_VIEWS)/saf_tile_$suffix.lib

# Read the view constraints without the port drivers
# The flow constraints hold test_mode low and leave scan_en free, so the
# view has the scan ports' arcs as well as the mission paths.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(TOP_VIEW_SDC)
unset ::timing_view
if {[info exists ::env(VIEW_HOOK)]} {
  source $::env(VIEW_HOOK)
}
read_spef $build_dir/6_final.spef
puts "views: 6_final of $::env(VIEW_SOURCE) in $build_dir, corner $corner, flow parasitics"
report_clock_latency

# Write the timing view
set lib_file $::env(LIB_FILE)
file mkdir [file dirname $lib_file]
write_timing_model -library_name saf_top_$suffix $lib_file

# State the modes and the derate that the arcs cover
set channel [open $lib_file]
set text [read $channel]
close $channel
set coverage "saf_top of $::env(VIEW_SOURCE) at $corner from [file tail $::env(TOP_VIEW_SDC)] without port drivers: func mode arcs with\
  test_mode low and scan_en free, so the scan ports' arcs of the shift mode are included. The capture\
  mode's reset bypass (test_mode high) is not covered. The arcs carry the 5% on-chip derate."
if {![regsub {comment : "";} $text "comment : \"$coverage\";" text]} {
  error "views: no comment line in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $lib_file"

# Write the abstract once, in the slow corner's session
if {$corner eq "SS"} {
  set abstract_file $::env(ABSTRACT_FILE)
  file mkdir [file dirname $abstract_file]
  write_abstract_lef -bloat_occupied_layers $abstract_file
  puts "views: wrote $abstract_file"
}
