# Repair on extracted parasitics

repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
