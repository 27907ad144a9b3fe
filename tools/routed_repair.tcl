# Hold repair on the routed top's extracted wires, by the router's own command

repair_routed_timing -rounds 1 -hold_margin 3 -skip_layers -skip_design \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
