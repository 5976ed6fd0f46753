foreach name {HANDOFF_ODB HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_list: $name is not set"
  }
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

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
  lappend rows [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] \
    [$inst getOrient]] "\t"]
}
if {[llength $rows] == 0} {
  error "spare_list: no spare cell in [$block getName]"
}

set out [open $::env(HANDOFF_OUT) w]
puts $out [join {instance cell x_um y_um orientation} "\t"]
foreach row [lsort -dictionary $rows] {
  puts $out $row
}
close $out
puts "spare_list: [llength $rows] cells of [$block getName]"
