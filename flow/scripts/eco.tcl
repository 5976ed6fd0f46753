# Timing ECO on the routed layout. Sign-off missed hold at the fast corner in
# the test modes on paths that the layout's hold repair had met on
# global-route parasitics (runs route-4). Hold is repaired here on extracted
# parasitics, then the touched nets are routed again. A round reads the
# layout that ECO_INPUT names (the routed layout as the flow left it, kept as
# 5_2_route_pre_eco.odb, or the last round's output) and writes
# 5_2_route.odb, so the flow's fill, report and GDS steps follow as usual.
# Global routing is put in incremental mode before the first edit, so that
# every net that the repair creates or splits gets new guides.
# The flow's loader would read the layout constraints first, and the test
# modes' constraints must not sit on top of them, so the layout is read here.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
# clock gates timed as sign-off times them (flow/scripts/eco_liberty.tcl)
source [file join [file dirname [info script]] eco_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
# The flow's steps bar DONT_USE_CELLS each for itself, and so does the ECO:
# without it the hold repair took HB4xp67 delay cells, whose delay at the
# slow corner is about five times that at the fast one, and cost func 145 ps
# of setup at u_rd_core.in_valid (I/O partition, run eco-6).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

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
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# Hold is repaired under the constraints that ECO_MODES names, in order:
# "flow" is the layout's own SDC, whose clocks are func's and whose port
# budgets carry the test modes' hold; capture and shift are sign-off's. A
# later mode's SDC is read on top of the earlier one, which serves only where
# it replaces it whole: capture then shift (they differ only in scan_en).
# Reading func after shift stopped the timer (ORD-2018 on an input delay's
# reference pin), and capture after the layout's SDC crashed it.
# Constraints that one session cannot hold together go to rounds of their
# own (ECO_ROUNDS). The repair keeps setup met only under the constraints
# that are loaded: under capture, whose tester clock has a 10 ns period, the
# I/O partition's hold buffers cost func 157 ps of setup (run eco-5). So
# under a test mode the endpoints that func or mbist leave within
# ECO_GUARD_SLACK of setup (listed by flow/scripts/eco_guard.tcl in sessions
# of their own) get no hold repair. A hold miss left there is reported by
# sign-off, where setup and hold then meet at one endpoint.
# the lines of the guard sessions' files RESULTS_DIR/STEM_MODE.txt, one
# file a mode of ECO_GUARD_MODES; a missing file stops the ECO
proc guard_lines {stem} {
  set lines {}
  foreach mode $::env(ECO_GUARD_MODES) {
    set file $::env(RESULTS_DIR)/${stem}_$mode.txt
    if {![file readable $file]} {
      error "eco: no guard file $file"
    }
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {$line ne ""} {
        lappend lines $line
      }
    }
    close $stream
  }
  return $lines
}

# {pin slack}: each guarded endpoint with its least setup slack over the
# guard modes
proc guard_slacks {} {
  set slacks {}
  foreach line [guard_lines 5_eco_guard] {
    lassign $line name slack
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc guard_endpoints {} {
  set count 0
  foreach line [guard_lines 5_eco_guard] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "eco: guard endpoint [lindex $line 0] is not in the layout"
    }
    set_false_path -hold -to $pin
    incr count
  }
  puts "eco: $count guarded endpoints kept out of hold repair"
}

# A delay buffer at each endpoint under margin ps of hold slack, driving the
# endpoint alone. ECO_HOLD_CELLS lists the buffers from the least delay to
# the most: each endpoint takes the first that brings it to the margin, so
# that its path loses the least setup at the slow corner, which this
# fast-corner session does not load. Where even the last falls short, another
# buffer follows, up to four an endpoint. With one cell of 10 ps margin, two
# BUFx2 at u_rd_bank0.u_ram/wen_in cost it 93 ps of setup (run eco-6d).
# An endpoint that func or mbist leave near setup (guards: pin to its setup
# slack at the slow corner) takes delay only while ECO_PINS_SLOW_RATIO times
# the hold it gained here stays within that slack; the step that would pass
# it is undone. Kept out altogether, as the other rounds keep them, such an
# endpoint was left with the hold miss that the setup round before had made
# (u_rd_bank1.u_ram/wen_in, -2.0 ps in shift, run trial-2).
proc hold_at_endpoints {margin guards} {
  set cells $::env(ECO_HOLD_CELLS)
  set added 0
  # the endpoints' names first: a path found before an edit is void after it
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $name] eq ""} {
      lappend names $name
    }
  }
  set ratio $::env(ECO_PINS_SLOW_RATIO)
  foreach name $names {
    set pin [get_pins $name]
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    set start $slack
    set budget ""
    set note ""
    if {[dict exists $guards $name]} {
      set budget [expr {max(0.0, [dict get $guards $name]) / $ratio}]
      set note [format ", guarded: %.1f ps of setup, %.1f ps of delay allowed" \
                  [dict get $guards $name] $budget]
    }
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [[$db_pin getInst] getLocation] x y
    # a partition's pin lies far from its origin
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      set box [$db_pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count 0
    set used {}
    set over 0
    while {$slack < $margin && $count < 4 && !$over} {
      insert_buffer -load_pins $pin -buffer_cell [lindex $cells 0] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold
      set buffer [[[$db_pin getNet] getFirstOutput] getInst]
      set cell [lindex $cells 0]
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
      if {$budget ne "" && $slack - $start > $budget} {
        remove_hold_buffer $buffer $db_pin
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        set over 1
        break
      }
      foreach next [lrange $cells 1 end] {
        if {$slack >= $margin} {
          break
        }
        $buffer swapMaster [[ord::get_db] findMaster $next]
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        if {$budget ne "" && $slack - $start > $budget} {
          $buffer swapMaster [[ord::get_db] findMaster $cell]
          set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
          set over 1
          break
        }
        set cell $next
      }
      lappend used $cell
      incr count
      incr added
    }
    puts [format "eco: %s: %d delay buffers (%s), hold slack %.1f ps%s" $name $count [join $used " "] \
            $slack $note]
  }
  puts "eco: $added delay buffers at endpoints"
}

# undoes insert_buffer at one endpoint: the pin goes back to the buffer's
# input net, and the buffer and its output net are removed. The input net
# keeps no extracted parasitics after the edits, so the endpoint reads its
# hold without that net's wire from here on, which errs on the side of hold.
# The input net is routed again with the touched nets.
set ::eco_undone_nets {}
proc remove_hold_buffer {buffer db_pin} {
  set input [[$buffer findITerm A] getNet]
  lappend ::eco_undone_nets $input
  set output [$db_pin getNet]
  $db_pin disconnect
  $db_pin connect $input
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

set ::clock_tree_built 1
set constraints [file dirname $::env(NIO_FLOW_SDC)]
foreach mode $::env(ECO_MODES) {
  # "pins-MODE": hold repair under a test mode by delay buffers at each
  # endpoint that misses, driving that endpoint alone, so that no other
  # endpoint's path gets slower
  if {[regexp {^pins-(\w+)$} $mode -> pins_mode]} {
    read_sdc [file join $constraints $pins_mode.sdc]
    set guards [guard_slacks]
    puts "eco: [dict size $guards] guarded endpoints, each with a delay budget"
    # the level's margins are for the top's skew in the test modes
    if {$pins_mode in {capture shift} && [info exists ::env(ECO_CONSTRAINTS_TCL)]
        && $::env(ECO_CONSTRAINTS_TCL) ne ""} {
      source $::env(ECO_CONSTRAINTS_TCL)
    }
    set_propagated_clock [all_clocks]
    puts "eco $mode before repair"
    report_worst_slack -min
    hold_at_endpoints $::env(ECO_PINS_MARGIN) $guards
    report_worst_slack -min
    continue
  }
  # "setup-MODE": setup repair by sizing alone under a sign-off mode, which
  # keeps every buffer, the hold buffers of the earlier rounds among them
  if {[regexp {^setup-(\w+)$} $mode -> setup_mode]} {
    read_sdc [file join $constraints $setup_mode.sdc]
    set_propagated_clock [all_clocks]
    puts "eco $mode before repair"
    report_worst_slack -max
    report_worst_slack -min
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning -verbose
    report_worst_slack -max
    report_worst_slack -min
    continue
  }
  if {$mode eq "flow"} {
    read_sdc $::env(NIO_FLOW_SDC)
  } else {
    read_sdc [file join $constraints $mode.sdc]
    guard_endpoints
    # a level's own constraints for the repair alone (ECO_CONSTRAINTS_TCL)
    if {[info exists ::env(ECO_CONSTRAINTS_TCL)] && $::env(ECO_CONSTRAINTS_TCL) ne ""} {
      source $::env(ECO_CONSTRAINTS_TCL)
    }
  }
  set_propagated_clock [all_clocks]
  # a level's own edits ahead of the first hold repair (ECO_PRE_REPAIR_TCL),
  # under the round's first constraints
  if {$mode eq [lindex $::env(ECO_MODES) 0] && [info exists ::env(ECO_PRE_REPAIR_TCL)]
      && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
    source $::env(ECO_PRE_REPAIR_TCL)
  }
  puts "eco $mode before repair"
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_worst_slack -max
  report_worst_slack -min
}

# Two masters share a footprint when their outlines and every pin's shapes
# are equal, as the threshold-voltage flavours of one cell are: a cell swapped
# so at the same place keeps its wires and its neighbours' (a whole-block
# route of the I/O partition for one such swap took 21 minutes, round 5 of
# run trial-1.3).
proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          set layer [$box getTechVia]
        }
        lappend shapes [list [$mterm getName] [$layer getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc eco_same_footprint {old_name master} {
  set new_name [$master getName]
  if {$old_name eq $new_name} {
    return 1
  }
  set key "$old_name $new_name"
  if {![info exists ::eco_footprints($key)]} {
    set old [[ord::get_db] findMaster $old_name]
    set ::eco_footprints($key) [expr {$old ne "NULL"
      && [$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight]
      && [eco_pin_shapes $old] eq [eco_pin_shapes $master]}]
  }
  return $::eco_footprints($key)
}
# a cell that is new, or moved, or resized to another footprint
proc eco_cell_changed {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 1
  }
  lassign [dict get $before $name] location master
  return [expr {$location ne [$inst getLocation]
                || ![eco_same_footprint $master [$inst getMaster]]}]
}

# only new cells and cells resized to another footprint move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [eco_same_footprint [lindex [dict get $before $name] 1] [$inst getMaster]]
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
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![eco_cell_changed $before $inst]} {
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend swapped $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and so do the nets of the cells that abut a new, moved or resized one: the
# router found no access point on a pin of a cell whose nets were untouched
# and stopped (DRT-1231 at u_station0.xbar_rd_data[48]/SE, top, run top-j);
# with these nets routed again, run top-k routed without it
set changed_boxes {}
puts "eco: [llength $swapped] cells swapped to a master of the same footprint, with their wires kept"
foreach inst [$block getInsts] {
  if {[eco_cell_changed $before $inst]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reach [ord::microns_to_dbu 0.6]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach changed $changed_boxes {
    lassign $changed cx0 cy0 cx1 cy1
    if {$x0 <= $cx1 + $reach && $x1 >= $cx0 - $reach && $y0 < $cy1 && $y1 > $cy0} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
puts "eco: $neighbours cells beside the changed ones"
# and so do nets that lost or gained a pin, as where a cell was removed
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $net_pins $name]
      && [dict get $net_pins $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net $::eco_undone_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
# The timing repair and the incremental global route take the wires off every
# net of a resized cell, a swap within one footprint too (four nets of one
# OR3x1 swapped to SLVT in round 5 of run trial-1.3's I/O partition): the
# untouched nets of swapped cells get their wires back from the input layout.
source [file join [file dirname [info script]] eco_route.tcl]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set kept 0
if {[llength $swapped] > 0} {
  set input_db [odb::dbDatabase_create]
  odb::read_db $input_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
  set input_block [[$input_db getChip] getBlock]
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]
          || [$net getWire] ne "NULL"} {
        continue
      }
      set input_net [$input_block findNet [$net getName]]
      if {$input_net ne "NULL" && [$input_net getWire] ne "NULL"} {
        eco_wire_write $block $net [eco_wire_steps [$input_net getWire]]
        incr kept
      }
    }
  }
  odb::dbDatabase_destroy $input_db
}
puts "eco: $kept nets of swapped cells given their input wires back"

# a trial (ECO_TRIAL=1) stops here, to judge the edits at global route, and
# writes nothing
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) == 1} {
  estimate_parasitics -global_routing
  puts "eco trial, [lindex $::env(ECO_MODES) end], on global-route parasitics:"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  if {[info exists ::env(ECO_TRIAL_TCL)] && $::env(ECO_TRIAL_TCL) ne ""} {
    source $::env(ECO_TRIAL_TCL)
  }
  exit
}

# the flow's own router arguments (scripts/detail_route.tcl of the flow)
set droute_args {}
append_env_var droute_args dbProcessNode -db_process_node 1
append_env_var droute_args OR_SEED -or_seed 1
append_env_var droute_args OR_K -or_k 1
append_env_var droute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var droute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var droute_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The whole block is routed by default. ECO_ROUTE_HELD_WIRES=1 routes only the
# touched nets with every other wire held (flow/scripts/eco_route.tcl), which
# changes no other wire but still left one end-of-line spacing miss in round 1
# of the I/O partition, and took longer than the whole block (runs/eco_routing.rst).
set whole_block [expr {![info exists ::env(ECO_ROUTE_HELD_WIRES)] || $::env(ECO_ROUTE_HELD_WIRES) != 1}]

# A round that changes no net keeps its wires when the last route of its
# input left no marker: a whole-block route of an unchanged layout took 30
# minutes in the I/O partition (round 4 of run trial-2).
set last_markers ""
foreach report {5_route_drc_eco.rpt 5_route_drc.rpt} {
  if {[file exists $::env(REPORTS_DIR)/$report]} {
    set last_markers $::env(REPORTS_DIR)/$report
    break
  }
}
if {[dict size $touched] == 0 && $last_markers ne "" && [file size $last_markers] == 0
    && [design_is_routed]} {
  puts "eco: no net changed and $last_markers is empty, so the wires are kept"
} elseif {$whole_block} {
  eco_route_whole_block $droute_args
} else {
  eco_route $touched $droute_args
}

# diodes join nets that keep their wires, and those nets are routed again
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}
if {[repair_antennas]} {
  set repaired {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $net_pins $name]
        || [dict get $net_pins $name] != [llength [$net getITerms]])} {
      dict set repaired $name $net
    }
  }
  puts "eco: antenna repair changed [dict size $repaired] nets"
  if {$whole_block} {
    eco_route_whole_block $droute_args
  } else {
    eco_route $repaired $droute_args
  }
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
