# Tile views

source $::env(FLOW_DIR)/tile/settings.tcl
set build_dir $::env(BUILD_DIR)
# Placed views stand apart from the routed views, which the top's layout
# and sign-off read
set view_dir $build_dir/placed_views
set_thread_count $::env(THREADS)
file mkdir $view_dir

# Load one corner only, so every arc of the view is of that corner
set corner $::env(CORNER)
read_db $build_dir/$::env(VIEW_SOURCE).odb
source $::env(FLOW_DIR)/common/platform.tcl
read_sdc $::env(TILE_VIEW_SDC)
if {[info exists ::env(VIEW_HOOK)]} {
  source $::env(VIEW_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Write the timing view
set lib_file $view_dir/saf_tile_[string tolower $corner].lib
write_timing_model -library_name saf_tile_[string tolower $corner] $lib_file
puts "views: wrote $lib_file"

# Write the abstract once, in the slow corner's session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/saf_tile.lef
  puts "views: wrote $view_dir/saf_tile.lef"
}
