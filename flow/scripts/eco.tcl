# Timing ECO on the routed layout. Sign-off missed hold at the fast corner in
# the test modes on paths that the layout's hold repair had met on
# global-route parasitics (runs route-4). Hold is repaired here on extracted
# parasitics, under each test mode's own constraints, then the touched nets
# are routed again. Reads the routed layout as the flow left it
# (5_2_route_pre_eco.odb, which make eco copies once) and writes
# 5_2_route.odb, so the flow's fill, report and GDS steps follow as usual.
# Global routing is put in incremental mode before the first edit, so that
# every net that the repair creates or splits gets new guides.
# The flow's loader would read the layout constraints first, and the test
# modes' constraints must not sit on top of them, so the layout is read here.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# routed parasitics on every corner, extracted from the same layout in a
# session of its own (flow/scripts/eco_extract.tcl): extraction in this
# session rewrote the wires that the detailed router then read, and its first
# pass reported 275,830 violations with 10 nets open, against 7 with the
# parasitics read from a file (runs/closure.rst)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# capture first, then shift, whose constraints differ from capture's only in
# scan_en and so replace them. func and mbist are not read on top: their
# clocks and input delays do not replace the test modes' cleanly (reading
# func after shift stopped the timer with ORD-2018 on an input delay's
# reference pin). The paths that they share with the test modes are repaired
# here; sign-off judges every mode on the result.
set ::clock_tree_built 1
set constraints [file dirname $::env(NIO_FLOW_SDC)]
foreach mode {capture shift} {
  read_sdc [file join $constraints $mode.sdc]
  set_propagated_clock [all_clocks]
  puts "eco $mode before repair"
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_worst_slack -min
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets on a new, moved or resized cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the flow's own router arguments (scripts/detail_route.tcl of the flow)
set droute_args {}
append_env_var droute_args dbProcessNode -db_process_node 1
append_env_var droute_args OR_SEED -or_seed 1
append_env_var droute_args OR_K -or_k 1
append_env_var droute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var droute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var droute_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 {*}$droute_args
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 {*}$droute_args
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# what the repair left under shift, on the parasitics estimated for the new
# nets (sign-off extracts them all again)
puts "eco after routing, shift:"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
