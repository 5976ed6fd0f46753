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
# registers that exchange data with it in steps of a BUFx24 (about 35 ps).
# That left slice 2 15.6 ps early in run top-h, and it missed setup by
# 4.3 ps at its page-buffer inputs (pb2_rd_valid), with the paths out of it
# well met. A slice clocked later by d gains d of setup on the paths into it
# and loses d on the paths out of it, and d of hold on the paths into it.
# So a slice whose paths in have less setup slack than its paths out (func
# and mbist, from the guard sessions' eco_slack.tcl) gets one buffer at its
# clock pin, of the size whose delay (at the slow corner) comes nearest to
# half the difference, but no more than its paths in have of hold slack over
# trim_hold_margin, so that they need no hold repair, which would take the
# setup back, and with no more than trim_slew_limit of slew at the pin.
# u_io is left alone: its strobe pins' test legs are balanced to its core
# pin.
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
  set trim_tolerance 5.0
  set trim_hold_margin 10.0
  # the slice's clock pin stays well inside the clock slew limit of 60 ps
  set trim_slew_limit 40.0
  set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L}
  set clock core_clk
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set clock_iterm [$inst findITerm $clock]
    if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]
        || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    lassign [slice_slack $name] in out hold
    set want [expr {min(($out - $in) / 2.0, $hold - $trim_hold_margin)}]
    set chosen none
    set delay 0.0
    if {$want > $trim_tolerance} {
      set pin [get_pins $name/$clock]
      lassign [pin_edge_location $inst $clock_iterm] x y
      insert_buffer -load_pins $pin -buffer_cell [lindex $trim_cells 0] \
        -location [list $x $y] -buffer_name ${name}_clock_trim
      set trim [driver_cell $pin]
      set trim_name [get_full_name $trim]
      # The new buffer's output net has no extracted parasitics, so each
      # size is judged by its own delay.
      set best_miss $want
      set sizes {}
      foreach cell $trim_cells {
        replace_cell $trim $cell
        set cell_delay [expr {[get_property [get_pins $trim_name/Y] arrival_max_rise]
                              - [get_property [get_pins $trim_name/A] arrival_max_rise]}]
        set slew [get_property $pin slew_max_rise]
        lappend sizes [format "%s %.1f (slew %.1f)" [string map {_ASAP7_75t_L {}} $cell] $cell_delay $slew]
        set miss [expr {abs($want - $cell_delay)}]
        if {$miss < $best_miss && $cell_delay <= $hold - $trim_hold_margin && $slew <= $trim_slew_limit} {
          set best_miss $miss
          set delay $cell_delay
          set chosen $cell
        }
      }
      puts "eco: $name trim sizes (ps): [join $sizes {, }]"
      if {$chosen eq "none"} {
        remove_buffers $trim
        set delay 0.0
      } else {
        replace_cell $trim $chosen
      }
    }
    puts [format "eco: %s/%s: setup %.1f ps in, %.1f ps out, hold %.1f ps in; trim %s of %.1f ps, for %.1f, %.1f and %.1f ps" \
      $name $clock $in $out $hold $chosen $delay [expr {$in + $delay}] [expr {$out - $delay}] [expr {$hold - $delay}]]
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
