# Procedures shared by the top's clock-tree hook (cts_post.tcl) and its ECO
# edits (eco_pre.tcl): where a partition's registers are clocked, and where
# the top's registers that exchange data with it are.

# The internal clock latency of a partition's view at the slow corner,
# midway between its early and late values.
proc view_latency {master clock} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$clock\")" $text]
    set pin_text [string range $text $start [expr {$start + 2000}]]
    set values [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $pin_text]
    return [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
  }
  return 0.0
}

# the cell that drives a pin; insert_buffer appends a number to the name
# that it is given, so a new buffer is found this way
proc driver_cell {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# the names of the partitions' masters
proc block_masters {block} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [[$inst getMaster] getName]
    }
  }
  return $blocks
}

# the top's own registers on a clock, as a set of names
proc top_registers {clock blocks} {
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[get_property $cell ref_name] ni $blocks} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}

# {target count}: the mean late arrival at the clock pins of the top's
# registers that drive or take the partition's signal pins, and their number
proc partition_clock_target {inst registers} {
  set name [$inst getName]
  set signals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend signals [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set partners [get_fanin -to $signals -startpoints_only -only_cells]
  lappend partners {*}[get_fanout -from $signals -endpoints_only -only_cells]
  set total 0.0
  set count 0
  foreach cell [lsort -unique $partners] {
    if {[dict exists $registers [get_full_name $cell]]} {
      set total [expr {$total + [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    return {0.0 0}
  }
  return [list [expr {$total / $count}] $count]
}

# {x y} in um: just outside the partition's edge nearer its clock pin, at
# the pin's x
proc pin_edge_location {inst clock_iterm} {
  set box [$inst getBBox]
  set pin_box [$clock_iterm getBBox]
  set x [ord::dbu_to_microns [$pin_box xCenter]]
  if {[$pin_box yCenter] - [$box yMin] < [$box yMax] - [$pin_box yCenter]} {
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
  } else {
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]
  }
  return [list $x $y]
}
