# ECO repair on extracted parasitics

# Rounds that end worse are taken back, so the repair never leaves the layout
# worse than it found it.
repair_routed_timing -rounds $repair_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer"
