# Spare-cell islands for metal-only changes, added after global placement
# and legalized with the rest. SPARE_GRID gives the islands' columns and
# rows over the rows' bounding box; an island whose cell centre is not
# placeable moves to the nearest point that is. Each island holds one cell
# of every kind in SPARE_CELLS, and its inputs share one tie-low cell.
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# placeable spans of each row, less the hard placement blockages
set spans {}
set box_x0 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set cuts [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set blocked [$blockage getBBox]
    if {[$blocked yMin] >= [$box yMax] || [$blocked yMax] <= $y} {
      continue
    }
    set kept {}
    foreach span $cuts {
      lassign $span x0 x1
      if {[$blocked xMax] <= $x0 || [$blocked xMin] >= $x1} {
        lappend kept $span
        continue
      }
      if {[$blocked xMin] > $x0} {
        lappend kept [list $x0 [$blocked xMin]]
      }
      if {[$blocked xMax] < $x1} {
        lappend kept [list [$blocked xMax] $x1]
      }
    }
    set cuts $kept
  }
  foreach span $cuts {
    lappend spans [list $y {*}$span [$row getOrient]]
  }
  if {$box_x0 eq ""} {
    lassign [list [$box xMin] $y [$box xMax] [$box yMax]] box_x0 box_y0 box_x1 box_y1
  }
  set box_x0 [expr {min($box_x0, [$box xMin])}]
  set box_y0 [expr {min($box_y0, $y)}]
  set box_x1 [expr {max($box_x1, [$box xMax])}]
  set box_y1 [expr {max($box_y1, [$box yMax])}]
}

# masters and the island's width
set kinds {}
set island_width 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind cell
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell"
  }
  lappend kinds $kind $master
  incr island_width [$master getWidth]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  error "spares: no master $::env(SPARE_TIE_CELL)"
}
incr island_width [$tie_master getWidth]
# two rows of cells, so that an island is about as wide as a few flops
set island_half [expr {($island_width / 2 / $site_width + 4) * $site_width}]

# nearest point from which half an island fits in a span, searched over
# every span
proc nearest_spot {x y} {
  upvar spans spans island_half island_half
  set best ""
  foreach span $spans {
    lassign $span row_y x0 x1 orient
    if {$x1 - $x0 < $island_half} {
      continue
    }
    set spot_x [expr {min(max($x, $x0), $x1 - $island_half)}]
    set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spot_x $row_y $orient]
    }
  }
  if {$best eq ""} {
    error "spares: no placeable span for an island"
  }
  return [lrange $best 1 end]
}

lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr {($box_x1 - $box_x0) / double($columns)}]
set pitch_y [expr {($box_y1 - $box_y0) / double($rows)}]
set created 0
set untouchable {}
set untouchable_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set centre_x [expr {round($box_x0 + ($column + 0.5) * $pitch_x)}]
    set centre_y [expr {round($box_y0 + ($row + 0.5) * $pitch_y)}]
    lassign [nearest_spot $centre_x $centre_y] x y orient
    set x [expr {$x - ($x % $site_width)}]
    set prefix nio_spare_${column}_${row}

    # A net named as its cell broke the parasitics: a SPEF node NAME:N reads
    # as pin N of the instance NAME (STA-1652).
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    $tie_net setSigType SIGNAL
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $tie_net
      }
    }
    set placed [list $tie]
    set free {}

    foreach {kind master} $kinds {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend placed $inst
      if {$kind in $::env(SPARE_FREE_KINDS)} {
        lappend free $inst
      }
    }

    # A dont_touch flop stops the clock tree builder, so the spare flops
    # stay free; nothing drives their clocks.
    set line_x $x
    set line_y $y
    foreach inst $placed {
      if {$line_x - $x + [[$inst getMaster] getWidth] > $island_half} {
        set line_x $x
        set line_y [expr {$y + $row_height}]
      }
      $inst setOrient $orient
      $inst setLocation $line_x $line_y
      $inst setPlacementStatus PLACED
      if {$inst ni $free} {
        lappend untouchable $inst
      }
      set line_x [expr {$line_x + [[$inst getMaster] getWidth]}]
    }
    lappend untouchable_nets $tie_net
    incr created
  }
}
# supplies first: global_connect skips a dont_touch cell (ODB-0383)
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $untouchable_nets {
  $net setDoNotTouch 1
}
puts "spares: $created islands of [expr {[llength $kinds] / 2}] cells and a tie cell, grid $columns x $rows"
