# Place-and-route hook, top repair after detailed routing

# Let the repair spend more area per ps of slack than its default. On release
# 2.0's first routed top it stopped 3.4 ps short on the frame-to-swap paths,
# with 50,000 um2 free, because each further step cost more area than the
# default trade allowed.
set_opt_config -area_per_period 20

# Repair on extracted wires, where long routes read slower than their global
# estimate, and route and extract again after each round
repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -hold_margin $hold_margin
