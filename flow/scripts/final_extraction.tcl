# final extraction
# The stock extraction counts the default depth of surrounding layers and reads about 2% more capacitance
# than sign-off's extraction on long nets, so long paths read slower than at sign-off. One layer of
# surroundings reads within 0.2% of it, so the extraction is made again that way with the LEF's cut
# resistance, and replaces the stock file.
source [file join [file dirname [info script]] via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES) -context_depth 1
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
