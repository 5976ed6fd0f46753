foreach name {HANDOFF_ODB HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_list: $name is not set"
  }
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# spares that a metal ECO has used, with their new function
set uses {}
if {[info exists ::env(HANDOFF_ECO_SPARES)] && $::env(HANDOFF_ECO_SPARES) ne ""} {
  set stream [open $::env(HANDOFF_ECO_SPARES)]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {[lindex $lines 0] ne [join {instance cell x_um y_um function} "\t"]} {
    error "spare_list: $::env(HANDOFF_ECO_SPARES) has no header of instance, cell, x_um, y_um and function"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "spare_list: unreadable line in $::env(HANDOFF_ECO_SPARES): $line"
    }
    dict set uses [lindex $fields 0] [lindex $fields 4]
  }
}

# spare cells and tie cells of every island, lower-left corner in um
set rows {}
foreach inst [$block getInsts] {
  if {![string match nio_spare_* [$inst getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "spare_list: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set use spare
  if {[dict exists $uses [$inst getName]]} {
    set use [dict get $uses [$inst getName]]
    dict unset uses [$inst getName]
  }
  lappend rows [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] \
    [$inst getOrient] $use] "\t"]
}
if {[llength $rows] == 0} {
  error "spare_list: no spare cell in [$block getName]"
}

set out [open $::env(HANDOFF_OUT) w]
if {[dict size $uses] > 0} {
  error "spare_list: used spares not in [$block getName]: [dict keys $uses]"
}
puts $out [join {instance cell x_um y_um orientation use} "\t"]
foreach row [lsort -dictionary $rows] {
  puts $out $row
}
close $out
puts "spare_list: [llength $rows] cells of [$block getName]"
