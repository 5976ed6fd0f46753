# Timing ECO on the routed layout. Sign-off missed hold at the fast corner in
# the test modes on paths that the layout's hold repair had met on
# global-route parasitics (runs route-4). Hold is repaired here on extracted
# parasitics, then the touched nets are routed again. Reads the routed layout as the flow left it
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

# Hold is repaired under the constraints that ECO_MODES names, in order:
# "flow" is the layout's own SDC, whose clocks are func's and whose port
# budgets carry the test modes' hold; capture and shift are sign-off's. A
# later mode's SDC is read on top of the earlier one, which serves only where
# it replaces it whole: capture then shift (they differ only in scan_en).
# Reading func after shift stopped the timer (ORD-2018 on an input delay's
# reference pin), and capture after the layout's SDC crashed it.
# The repair keeps setup met only under the constraints that are loaded, so
# a partition is repaired under its layout SDC: under capture, whose tester
# clock has a 10 ns period, the I/O partition's hold buffers cost func 157 ps
# of setup (run eco-5). The top's misses are in the test modes alone, between
# clocks that func and the layout SDC keep apart, so it is repaired under
# capture and shift.
set ::clock_tree_built 1
set constraints [file dirname $::env(NIO_FLOW_SDC)]
foreach mode $::env(ECO_MODES) {
  if {$mode eq "flow"} {
    read_sdc $::env(NIO_FLOW_SDC)
  } else {
    read_sdc [file join $constraints $mode.sdc]
  }
  set_propagated_clock [all_clocks]
  puts "eco $mode before repair"
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_worst_slack -max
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

# what the repair left under the last mode, on the parasitics estimated for the new
# nets (sign-off extracts them all again)
puts "eco after routing, [lindex $::env(ECO_MODES) end]:"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
