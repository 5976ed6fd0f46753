# The PHY's abstract, placed south of the die under its phy_ pins. Each PHY
# pin repeats the die pin it meets, on the same layer and track, on the
# PHY's north edge, so the two abut without a route.
foreach name {HANDOFF_ODB HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "phy_lef: $name is not set"
  }
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phy_\w+(\[\d+\])?|wstb_clk|rden_clk|wstb_rst_n|rden_rst_n)$} $name]} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "phy_lef: die pin $name has no shape"
  }
  foreach box $boxes {
    if {[lindex $box 2] != [[$block getDieArea] yMin]} {
      error "phy_lef: die pin $name is not on the south edge"
    }
  }
  lappend pins [list $name [$bterm getIoType] $boxes]
}
if {[llength $pins] == 0} {
  error "phy_lef: no PHY pins on the die"
}

# outline: the pins' span with a margin, on the 0.432 um grid of the die
set grid [expr {round(0.432 * $units)}]
set margin [expr {5 * $grid}]
set height [expr {round(20.0 * $units)}]
set low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2 0 1}]]
set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2 0 3}]]
set origin [expr {($low - $margin) / $grid * $grid}]
set width [expr {(($high + $margin - $origin + $grid - 1) / $grid) * $grid}]
set pin_depth [tcl::mathfunc::max {*}[lmap pin $pins {expr {[lindex $pin 2 0 4] - [lindex $pin 2 0 2]}}]]

set out [open $::env(HANDOFF_OUT) w]
puts $out "# written by scripts/handoff/phy_lef.tcl from [file tail [file dirname $::env(HANDOFF_ODB)]]/[file tail $::env(HANDOFF_ODB)] of [$block getName]"
puts $out "# placed R0 at ([microns $origin], -[microns $height]) in the die's coordinates"
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO nio_phy\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN nio_phy 0 0 ;"
puts $out "  SIZE [microns $width] BY [microns $height] ;\n  SYMMETRY X Y ;"
foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name direction boxes
  set direction [dict get {INPUT OUTPUT OUTPUT INPUT INOUT INOUT} $direction]
  set use [expr {$name in {wstb_clk rden_clk} ? "CLOCK" : "SIGNAL"}]
  puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set depth [expr {$y1 - $y0}]
    puts $out "      LAYER $layer ;\n        RECT [microns [expr {$x0 - $origin}]] [microns [expr {$height - $depth}]] [microns [expr {$x1 - $origin}]] [microns $height] ;"
  }
  puts $out "    END\n  END $name"
}

# the body, clear of a strip along the pin edge
set clear [expr {$height - $pin_depth - $grid}]
puts $out "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $out "    LAYER $layer ;\n      RECT 0 0 [microns $width] [microns $clear] ;"
}
puts $out "  END\nEND nio_phy\n\nEND LIBRARY"
close $out
puts "phy_lef: [llength $pins] pins over [microns [expr {$high - $low}]] um, macro [microns $width] x [microns $height] um at x [microns $origin]"
