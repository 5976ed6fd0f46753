# Parasitics of a routed layout, extracted in a session of their own: for the
# timing ECO (flow/scripts/eco.tcl), where extraction rewrites the layout's
# wires in memory and a detailed router started after it in the same session
# broke nets that had been complete; and for a partition's early views
# (early-views in the Makefile). The layout itself is not written. ECO_SPEF
# names the file in the results, 5_eco.spef by default.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef 5_eco.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
}
write_spef $::env(RESULTS_DIR)/$spef
