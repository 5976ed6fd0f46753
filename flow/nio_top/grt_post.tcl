# slew and hold repair on global-route parasitics
# The flow's repair after global routing is off (SKIP_INCREMENTAL_REPAIR),
# so slew and hold alone are repaired here, before the guides are written to
# the database that detailed routing reads.
estimate_parasitics -global_routing
global_route -start_incremental
# Routed detours left long nets from the spine stations to the slices over
# Liberty's 320 ps slew limit (12 pins, up to 409.4 ps, in run top-d, driven
# by the stations' inverters), so slew is repaired on the routes too, with a
# wider margin and repeaters on any wire over 150 um, the repair's own
# optimum for delay.
repair_design -verbose -slew_margin 20 -max_wire_length 150
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min
