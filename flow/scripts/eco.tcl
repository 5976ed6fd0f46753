# Timing ECO on the routed layout. Sign-off missed hold at the fast corner in
# the test modes on paths that the layout's hold repair had met on
# global-route parasitics (runs route-4). Hold is repaired here on extracted
# parasitics, under each test mode's own constraints, then the touched nets
# are routed again. Reads and writes 5_2_route.odb, so the flow's fill,
# report and GDS steps follow as usual; the routed layout before the ECO is
# kept as 5_2_route_pre_eco.odb.
# The flow's loader would read the layout constraints first, and the test
# modes' constraints must not sit on top of them, so the layout is read here.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# routed parasitics on every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# capture first, then shift, whose constraints differ from capture's only in
# scan_en and so replace them
set ::clock_tree_built 1
set constraints [file dirname $::env(NIO_FLOW_SDC)]
foreach mode {capture shift} {
  read_sdc [file join $constraints $mode.sdc]
  set_propagated_clock [all_clocks]
  puts "eco $mode before repair"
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
global_route -start_incremental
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


detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
