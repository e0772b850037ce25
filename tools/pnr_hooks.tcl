# Router hooks

# Base placement and global-route wire estimates on the extraction rules
proc estimate_from_extraction {rules} {
  set_extraction_rules_file $rules
}
