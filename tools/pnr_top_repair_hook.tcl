# Place-and-route hook, top repair after detailed routing

# Repair on extracted wires, where long routes read slower than their global
# estimate, and route and extract again after each round
repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -hold_margin $hold_margin
