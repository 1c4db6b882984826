# Extracted parasitics at both corners

# Extract once and annotate both corners. The kit has one set of rules.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef_file
foreach corner {SS FF} {
  read_spef -corner $corner $spef_file
}

# constraints again on the extracted tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
