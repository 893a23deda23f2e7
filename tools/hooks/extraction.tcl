# EXTRACTED WIRES
# The place-and-route tool hands its extraction to the timer at once.
proc extract_wires {spef} {
  extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
}
