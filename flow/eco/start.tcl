# ECO start views of the released routed top

set build_dir $::env(BUILD_DIR)
read_db $::env(RELEASED_DIR)/5_route.odb

# Write the netlist that the patch is compared with, and the layout that the
# frozen check compares the ECO with
write_verilog $build_dir/0_start.v
write_def $build_dir/0_start.def
puts "eco: wrote $build_dir/0_start.v and $build_dir/0_start.def"
