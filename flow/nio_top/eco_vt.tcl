# The top's threshold-voltage swaps (flow/scripts/eco_vt.tcl sources this as
# ECO_VT_TCL). The die's constraints time the page-buffer inputs from the
# mean clock arrival over every register of the die, and with the slices'
# clock pins balanced to one arrival (eco_pre.tcl) flat timing read the
# paths from pb0_rd_valid to pb3_rd_valid as the die's tightest, -1.1 to
# +5.6 ps at the slow corner in func and mbist (run top-l:
# u_slice3/u_pb_port.discard[2], of which 23.9 ps in the top's port buffer
# input378, BUFx2 LVT). Inside the slices those paths carry the slice's own
# hold buffers. The port buffers of the four read-valid inputs take the
# lowest threshold voltage.
set block [ord::get_db_block]
set found 0
foreach bterm [$block getBTerms] {
  if {![string match {pb[0-3]_rd_valid} [$bterm getName]]} {
    continue
  }
  incr found
  set buffers 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      vt_swap $inst SL
      incr buffers
    }
  }
  if {$buffers != 1} {
    error "eco vt: [$bterm getName] drives $buffers port buffers, not one"
  }
}
if {$found != 4} {
  error "eco vt: $found read-valid ports, not 4"
}

# Slice clock pins on the routed wires
# The trims of eco_pre.tcl are chosen on estimated wires, and after routing
# the four pins can come out far apart: in run clean-1 slice 3's arrived
# 24 ps after the others (363.0 ps against 336.7 to 340.2 ps at the slow
# corner), which moved the die's mean clock arrival, the reference of the
# page-buffer inputs, and flat timing read -0.2 ps at
# u_slice0/u_pb_port.discard[2]. This round reads the parasitics extracted
# from its own input layout, and each trim buffer either keeps its flavour
# or takes SLVT: of all the combinations over the four slices, the one with
# the smallest spread of the pins' slow-corner arrivals is taken, and of
# equals (within 0.5 ps) the one with the fewest SLVT cells. Only faster
# flavours are offered. A slice clocked earlier gains hold at its inputs,
# whereas delaying slice 0 in run clean-1 would have taken the top's hold at
# u_slice0/scan_in[6] (+5.0 ps at the fast corner) below zero.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(NIO_FLOW_SDC)] func.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max

set clock core_clk
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  error "eco vt: [llength $slices] slices, not 4"
}

# {slow fast} arrival of a slice's clock pin, in ps
proc pin_arrival {slice clock} {
  set pin [get_pins $slice/$clock]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# each slice's options: {cells of its trims, SLVT count, slow arrival}
set options {}
foreach slice $slices {
  set trims {}
  foreach inst [$block getInsts] {
    if {[string match ${slice}_clock_trim* [$inst getName]]} {
      lappend trims [$inst getName]
    }
  }
  set kept {}
  foreach trim $trims {
    lappend kept [[[$block findInst $trim] getMaster] getName]
  }
  set choices {{}}
  foreach trim $trims cell $kept {
    set fast [regsub {_(L|R|SL)$} $cell _SL]
    set grown {}
    foreach choice $choices {
      lappend grown [concat $choice [list $cell]]
      if {$fast ne $cell} {
        lappend grown [concat $choice [list $fast]]
      }
    }
    set choices $grown
  }
  set slice_options {}
  foreach choice $choices {
    set fast_cells 0
    foreach trim $trims cell $choice {
      replace_cell [get_cells $trim] $cell
      if {[string match *_SL $cell]} {
        incr fast_cells
      }
    }
    lappend slice_options [list $choice $fast_cells [lindex [pin_arrival $slice $clock] 0]]
  }
  foreach trim $trims cell $kept {
    replace_cell [get_cells $trim] $cell
  }
  dict set options $slice [list $trims $slice_options]
  puts [format "eco vt: %s/%s at %.1f ps (slow), %d trims, %d options" $slice $clock \
    [lindex [pin_arrival $slice $clock] 0] [llength $trims] [llength $slice_options]]
}

# the combination over the four slices
set best {}
set best_spread 1e6
set best_fast 0
foreach option_0 [lindex [dict get $options [lindex $slices 0]] 1] {
  foreach option_1 [lindex [dict get $options [lindex $slices 1]] 1] {
    foreach option_2 [lindex [dict get $options [lindex $slices 2]] 1] {
      foreach option_3 [lindex [dict get $options [lindex $slices 3]] 1] {
        set combination [list $option_0 $option_1 $option_2 $option_3]
        set arrivals {}
        set fast_cells 0
        foreach option $combination {
          lappend arrivals [lindex $option 2]
          incr fast_cells [lindex $option 1]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$spread < $best_spread - 0.5
            || ($spread <= $best_spread + 0.5 && $fast_cells < $best_fast)} {
          set best $combination
          set best_spread $spread
          set best_fast $fast_cells
        }
      }
    }
  }
}
foreach slice $slices option $best {
  foreach trim [lindex [dict get $options $slice] 0] cell [lindex $option 0] {
    set inst [$block findInst $trim]
    regexp {_(L|R|SL)$} $cell -> vt
    vt_swap $inst $vt
  }
}

# the four pins after the swaps, written beside the level's reports
set report [open $::env(REPORTS_DIR)/eco_clock_pins.rpt w]
puts $report "slice clock pin arrivals after the vt round (ps, func, routed parasitics)"
puts $report [format "%-10s %10s %10s" slice slow fast]
set slow_arrivals {}
set fast_arrivals {}
foreach slice $slices {
  lassign [pin_arrival $slice $clock] slow fast
  lappend slow_arrivals $slow
  lappend fast_arrivals $fast
  puts $report [format "%-10s %10.1f %10.1f" $slice $slow $fast]
}
set line [format "%-10s %10.1f %10.1f" spread \
  [expr {[tcl::mathfunc::max {*}$slow_arrivals] - [tcl::mathfunc::min {*}$slow_arrivals]}] \
  [expr {[tcl::mathfunc::max {*}$fast_arrivals] - [tcl::mathfunc::min {*}$fast_arrivals]}]]
puts $report $line
close $report
puts "eco vt: slice clock pins, $line"

# Setup misses of the top's own logic on the routed wires
# The flow's repair meets setup on estimated parasitics, and the routed wires
# can leave a path short: trial-1.3 read -22.3 ps at the slow corner in func
# and mbist from u_sequencer.flush_release to u_sequencer.segment_nonzero[3],
# a path that release-1.2's placement met. After the trims, each standard
# cell on a func path whose slack at the slow corner is below
# ECO_VT_SETUP_MARGIN takes SLVT, the worst paths first, and timing is read
# again after each pass. Cells of the clock tree are left alone, so the
# slices' pins keep the arrivals chosen above; the partitions are views. The
# hold that the faster cells cost is repaired by the round after this one.
set margin $::env(ECO_VT_SETUP_MARGIN)
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set setup_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set before $::vt_swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] getType] ne "CORE" || [drives_clock $inst]} {
        continue
      }
      if {[regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
        vt_swap $inst SL
      }
    }
  }
  set worst [worst_slack -max]
  puts [format "eco vt: setup pass %d, %d paths below %.1f ps, %d cells to SLVT, worst slack %.1f ps" \
    $pass [llength $paths] $margin [expr {$::vt_swapped - $before}] $worst]
  incr setup_swaps [expr {$::vt_swapped - $before}]
  if {$::vt_swapped == $before} {
    break
  }
}
puts "eco vt: $setup_swaps cells to SLVT for setup"
