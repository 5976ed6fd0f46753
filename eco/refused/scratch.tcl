# Scratch session of the ECO's route (eco/refused/route.tcl): every wired net
# that is not listed is held as special wires, and the listed nets are
# routed. The router leaves end-of-line and corner spacing against special
# wires unchecked, and a clock net may not be released to mend a marker, so
# the held clock wires on M3 and above are widened by 40 nm for this
# session only.
source [file join [file dirname [file normalize [info script]]] ../../flow/scripts/eco_route.tcl]
set folder $::env(REFUSED_ROUTE_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $folder/patched.def
read_guides $folder/patched.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set margin [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set widened {M3 M4 M5 M6 M7}

set stream [open $folder/nets.txt]
set routed {}
foreach name [read $stream] {
  dict set routed $name 1
}
close $stream

set held 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {[$box getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$box getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$box getVia] $x $y NONE
        }
        continue
      }
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set direction [expr {$x1 - $x0 >= $y1 - $y0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
      if {$clock && [$layer getName] in $widened} {
        odb::dbSBox_create $swire $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}] STRIPE $direction
      }
    }
  }
  $net clearGuides
  $net setSpecial
  incr held
}
puts "eco-refused: $held nets held, [dict size $routed] nets routed"

detailed_route -output_drc $folder/drc.rpt -verbose 1 {*}$::env(REFUSED_ROUTE_ARGS)

set stream [open $folder/wires.txt w]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    puts $stream [list $name [eco_wire_steps [$net getWire]]]
  }
}
close $stream
