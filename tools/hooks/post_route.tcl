# Layout tool repair after detailed routing

# Repair setup, hold and limits on extracted wires, and route the changes
repair_routed_timing -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
