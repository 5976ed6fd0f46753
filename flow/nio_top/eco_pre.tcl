# The top's edits in its timing ECO, ahead of the hold repair, on routed
# parasitics under the round's first constraints (flow/scripts/eco.tcl
# sources this as ECO_PRE_REPAIR_TCL). Cells that are added, moved or
# resized here lose the wires of their nets, which are routed again.
source [file join [file dirname [info script]] clock_partners.tcl]

# Clock sinks off the tree
# The slew repair after global routing put repeaters on clock leaf nets where
# a leaf reached a register far from its cluster. In run top-h wire3565
# (BUFx6f) on clknet_leaf_49_core_clk_regs drove
# u_sequencer.slice_rd_req_tag[0] 190 um away, and the leaf's wire out to it
# left 69.4 ps of clock slew at u_mbist.fail[19] (typical corner, at most
# 60). Each register whose clock pin hangs behind such a repeater moves to
# the nearest leaf buffer of the same tree, and a repeater left without loads
# is removed.
proc tree_cell {name} {
  foreach pattern {clkbuf_* clkload* delaybuf_* *_clock_delay_* *_clock_repeater* *_test_* ahb_clock_delay_*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc move_clock_sinks {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  set emptied {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [driver_cell $pin]
    if {[llength $driver] != 1 || [tree_cell [get_full_name $driver]]} {
      continue
    }
    # a buffer, so that the register keeps its clock's sense
    set driver_inst [sta::sta_to_db_inst $driver]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      continue
    }
    # the tree cell above the repeater gives the tree's name
    set upper [[[$driver_inst findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.*)$} [[$upper getInst] getName] -> tree]} {
      puts "eco: [get_full_name $pin] hangs on [get_full_name $driver], not behind a leaf buffer; left as it is"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      if {![string match clkbuf_leaf_*_$tree [$leaf getName]]} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "eco: %s from %s to %s, %.1f um away" [get_full_name $pin] [get_full_name $driver] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
    dict set emptied [$driver_inst getName] $driver_inst
  }
  foreach inst [dict values $emptied] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      puts "eco: [$inst getName] removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  puts "eco: $moved clock sinks moved to the tree"
}

# Slice clock pins
# The tree's chains balance each slice's registers against the top's
# registers that exchange data with it in steps of a BUFx24 (about 35 ps),
# which left the four slices' clock pins spread over 43 ps in run top-h
# (slow corner: slice 2 first, then slice 1 17 ps later, slice 0 32 ps,
# slice 3 43 ps). The die's constraints time the page-buffer ports from the
# mean clock arrival over all of the die's registers, nine tenths of them in
# the slices, so a slice clocked early loses setup at its pb inputs to the
# others: run top-k trimmed slices 1 to 3 by their setup slack at the top
# and left slice 0, and flat timing then missed by 10.5 ps at slice 0's
# pb0_rd_valid paths and 9.0 ps at slice 2's, where the slices' registers sat
# 15 ps before the die's mean. So the slices' clock pins are balanced to one
# arrival, as late as the latest slice's smallest trim needs: each slice gets
# none, one or two buffers at its clock pin, the combination whose arrival
# (slow corner) comes nearest to the common one. A trim costs the paths into
# the slice its delay at the fast corner of hold, and the paths out of it its
# delay at the slow corner of setup: it is held to trim_hold_margin under
# the hold slack of the paths in (scan aside, which the hold repair mends at
# no cost) and trim_setup_margin under the setup slack of the paths out
# (func and mbist, from the guard sessions' eco_slack.tcl), with no more than
# trim_slew_limit of slew at the pin. The new buffers' nets have no extracted
# parasitics, so each combination is judged by its own delay. u_io is left
# alone: its strobe pins' test legs are balanced to its core pin.
# {in out hold}: the worst of each over the guard sessions' modes
proc slice_slack {name} {
  set in 1e6
  set out 1e6
  set hold 1e6
  set found 0
  foreach line [guard_lines 5_eco_slice_slack] {
    if {[lindex $line 0] eq $name} {
      set in [expr {min($in, [lindex $line 1])}]
      set out [expr {min($out, [lindex $line 2])}]
      set hold [expr {min($hold, [lindex $line 3])}]
      incr found
    }
  }
  if {$found != [llength $::env(ECO_GUARD_MODES)]} {
    error "eco: slack for $name in $found of the guard files"
  }
  return [list $in $out $hold]
}

proc trim_slice_clocks {} {
  set trim_hold_margin 10.0
  set trim_setup_margin 20.0
  # the slice's clock pin stays well inside the clock slew limit of 60 ps
  set trim_slew_limit 40.0
  set trim_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set clock core_clk
  set block [ord::get_db_block]
  # each slice: its clock pin's arrival and every allowed trim, as
  # {cells slow_delay}, the empty trim first
  set slices {}
  foreach inst [$block getInsts] {
    set clock_iterm [$inst findITerm $clock]
    if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]
        || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    lassign [slice_slack $name] in out hold
    set pin [get_pins $name/$clock]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set options [list [list {} 0.0]]
    lassign [pin_edge_location $inst $clock_iterm] x y
    insert_buffer -load_pins $pin -buffer_cell [lindex $trim_cells 0] \
      -location [list $x $y] -buffer_name ${name}_clock_trim
    set first [driver_cell $pin]
    set first_name [get_full_name $first]
    insert_buffer -load_pins [get_pins $first_name/A] -buffer_cell [lindex $trim_cells 0] \
      -location [list $x $y] -buffer_name ${name}_clock_trim
    set second [driver_cell [get_pins $first_name/A]]
    set second_name [get_full_name $second]
    # one buffer: the second's delay taken off, as measured from its input
    foreach cell_1 $trim_cells {
      replace_cell $first $cell_1
      foreach cell_2 [concat [list {}] $trim_cells] {
        if {$cell_2 ne ""} {
          replace_cell $second $cell_2
          set slow [expr {[get_property $pin arrival_max_rise] - $late}]
          set fast [expr {[get_property $pin arrival_min_rise] - $early}]
          set cells [list $cell_1 $cell_2]
        } else {
          set slow [expr {[get_property $pin arrival_max_rise]
                          - [get_property [get_pins $first_name/A] arrival_max_rise]}]
          set fast [expr {[get_property $pin arrival_min_rise]
                          - [get_property [get_pins $first_name/A] arrival_min_rise]}]
          set cells [list $cell_1]
        }
        if {[get_property $pin slew_max_rise] <= $trim_slew_limit
            && [get_property [get_pins $first_name/A] slew_max_rise] <= $trim_slew_limit
            && $fast <= $hold - $trim_hold_margin && $slow <= $out - $trim_setup_margin} {
          lappend options [list $cells $slow]
        }
      }
    }
    lappend slices [list $name $late $first $second $options]
    puts [format "eco: %s/%s at %.1f ps (slow), setup %.1f ps in, %.1f ps out, hold %.1f ps in; %d trims allowed" \
      $name $clock $late $in $out $hold [llength $options]]
  }
  # the common arrival: the one that the allowed trims meet best, the
  # earliest of equals
  set best_target 0.0
  set best_miss 1e6
  foreach slice $slices {
    foreach option [lindex $slice 4] {
      set target [expr {[lindex $slice 1] + [lindex $option 1]}]
      set miss 0.0
      foreach other $slices {
        set nearest 1e6
        foreach candidate [lindex $other 4] {
          set nearest [expr {min($nearest, abs([lindex $other 1] + [lindex $candidate 1] - $target))}]
        }
        set miss [expr {max($miss, $nearest)}]
      }
      if {$miss < $best_miss - 0.05 || (abs($miss - $best_miss) <= 0.05 && $target < $best_target)} {
        set best_miss $miss
        set best_target $target
      }
    }
  }
  puts [format "eco: slice clock pins balanced to %.1f ps (slow), within %.1f ps" $best_target $best_miss]
  foreach slice $slices {
    lassign $slice name late first second options
    set chosen [lindex $options 0]
    foreach option $options {
      if {abs($late + [lindex $option 1] - $best_target) < abs($late + [lindex $chosen 1] - $best_target)} {
        set chosen $option
      }
    }
    set cells [lindex $chosen 0]
    if {[llength $cells] < 2} {
      remove_buffers [list $second]
    }
    if {[llength $cells] < 1} {
      remove_buffers [list $first]
    } else {
      replace_cell $first [lindex $cells 0]
    }
    if {[llength $cells] == 2} {
      replace_cell $second [lindex $cells 1]
    }
    set arrival [get_property [get_pins $name/$clock] arrival_max_rise]
    puts [format "eco: %s/%s: trim {%s} of %.1f ps, at %.1f ps (slow)" $name $clock \
      [string map {_ASAP7_75t_L {}} $cells] [lindex $chosen 1] $arrival]
  }
}

# Slew
# Long nets across the strip under u_io and from the spine stations to
# slice 0 left 13 pins over Liberty's 320 ps at the slow corner in run top-h
# (494.8 ps at wire4991/A, 147 um from its driver), on the extracted wires
# that the repair after global routing had not seen. repair_design in this
# session judged the nets by its own estimate, missed those and overloaded
# its own buffers (25 pins over, run top-i), so each pin over
# slew_target on the extracted wires is mended here: a weak driver of a
# short net is sized up, and any other net gets a buffer halfway between its
# driver and the pin (or just outside the partition there), driving that pin
# alone. A weak driver of such a net is sized up as well: in run top-k the
# INVx1 drivers of spine station 0 (_5669_, _5693_, _5697_) still drove
# 100 um to their new buffers, and 6 pins stayed over, up to 394.5 ps at
# eco_slew5239/A.
# {x y} in um: the point given in database units, or, inside a partition,
# the nearest point 1 um outside its edge, where the nets run round it
proc outside_blocks {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set step [ord::microns_to_dbu 1.0]
    set edges [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
                    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
                    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
                    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    lassign $nearest x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc repair_slew {} {
  set slew_target 290.0
  set slew_buffer BUFx16f_ASAP7_75t_R
  set block [ord::get_db_block]
  set done {}
  set sized 0
  set buffered 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max_rise] < $slew_target
        && [get_property $pin slew_max_fall] < $slew_target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $done [get_full_name $net]]} {
      continue
    }
    dict set done [get_full_name $net] 1
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    set load_inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$driver_inst getMaster] isBlock]} {
      continue
    }
    set master [[$driver_inst getMaster] getName]
    lassign [$driver_inst getLocation] driver_x driver_y
    lassign [$load_inst getLocation] load_x load_y
    set length [ord::dbu_to_microns [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]]
    if {[regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> kind size vt] && $size < 8} {
      set bigger ${kind}x8_ASAP7_75t_$vt
      replace_cell [get_cells -of_objects $drivers] $bigger
      incr sized
      puts [format "eco: slew %.1f ps at %s: %s sized %s to %s" [get_property $pin slew_max_rise] \
        [get_full_name $pin] [$driver_inst getName] $master $bigger]
      if {$length < 60.0} {
        continue
      }
    }
    lassign [outside_blocks [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] x y
    puts [format "eco: slew %.1f ps at %s, %.1f um from %s: buffer at (%.1f, %.1f)" \
      [get_property $pin slew_max_rise] [get_full_name $pin] $length [$driver_inst getName] $x $y]
    insert_buffer -load_pins $pin -buffer_cell $slew_buffer -location [list $x $y] \
      -buffer_name eco_slew
    incr buffered
  }
  puts "eco: slew repair sized $sized drivers and added $buffered buffers"
}

# the edits, in order
move_clock_sinks
trim_slice_clocks
repair_slew
