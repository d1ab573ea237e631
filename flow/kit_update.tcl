read_db $::env(DB)

# extraction
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)

# layer values
source $::env(LAYER_RC)
tee -file $::env(LAYER_REPORT) -quiet {report_layer_rc}
