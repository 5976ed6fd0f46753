# slew and hold repair on global-route parasitics
# The flow's repair after global routing is off (SKIP_INCREMENTAL_REPAIR),
# so slew and hold alone are repaired here, before the guides are written to
# the database that detailed routing reads.
estimate_parasitics -global_routing
global_route -start_incremental
# Routed detours left 5 long nets from the spine stations to slice 0 over
# Liberty's 320 ps slew limit, so slew is repaired on the routes too.
repair_design_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min
