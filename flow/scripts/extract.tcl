# Extracted parasitics at both corners

# Extract once for both corners, since the kit has one set of rules.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef_file
foreach corner {SS FF} {
  read_spef -corner $corner $spef_file
}

# read the constraints again
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
