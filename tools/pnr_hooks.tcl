# Router hooks

# Base placement and global-route wire estimates on the extraction rules
proc estimate_from_extraction {rules} {
  set_extraction_rules_file $rules
}

# Repair timing and limits on the extracted routed layout, routing each round
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin
}
