# Parasitics of the routed layout for the timing ECO (flow/scripts/eco.tcl),
# extracted in a session of their own: extraction rewrites the layout's wires
# in memory, and a detailed router started after it in the same session broke
# nets that had been complete. The layout itself is not written.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
