source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OTX_ECO_INPUT).odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(OTX_ECO_INPUT).spef
