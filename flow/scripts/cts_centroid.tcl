# The tree builder moves branch buffers out of the macros that their H-tree
# points fall on, which in the slice left a level-4 buffer 118 um from its
# leaves. Each branch buffer goes to the centroid of the buffers that it
# drives, from the leaves upward, and its dummy loads go beside it.

set ::tree_block [ord::get_db_block]

proc tree_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# tree buffers, their buffer loads and dummy loads
set ::tree_loads [dict create]
foreach inst [$::tree_block getInsts] {
  set master_name [[$inst getMaster] getName]
  set net [tree_clock_output $inst]
  if {![string match BUF* $master_name] || $net eq "" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set load_master [$load getMaster]
    set load_net [tree_clock_output $load]
    if {$load_net eq ""} {
      if {![$load_master isBlock] && ![string match *DFF* [$load_master getName]] \
          && ![string match SDF* [$load_master getName]]} {
        lappend dummies $load
      }
    } elseif {[string match BUF* [$load_master getName]] && [$load_net getSigType] eq "CLOCK"} {
      lappend buffers $load
    }
  }
  dict set ::tree_loads [$inst getName] [list $buffers $dummies]
}

proc place_subtree {name} {
  lassign [dict get $::tree_loads $name] buffers dummies
  if {![llength $buffers]} {
    return 0
  }
  set moved 0
  set sum_x 0.0
  set sum_y 0.0
  foreach buffer $buffers {
    incr moved [place_subtree [$buffer getName]]
    set box [$buffer getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set inst [$::tree_block findInst $name]
  set x [expr {int($sum_x / [llength $buffers] - [[$inst getMaster] getWidth] / 2.0)}]
  set y [expr {int($sum_y / [llength $buffers] - [[$inst getMaster] getHeight] / 2.0)}]
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [expr {$moved + 1}]
}

# roots are the tree buffers that no tree buffer drives
set driven {}
dict for {name loads} $::tree_loads {
  foreach buffer [lindex $loads 0] {
    lappend driven [$buffer getName]
  }
}
set moved 0
dict for {name loads} $::tree_loads {
  if {$name ni $driven} {
    incr moved [place_subtree $name]
  }
}
puts "clock tree buffers moved to their loads' centroid: $moved"
