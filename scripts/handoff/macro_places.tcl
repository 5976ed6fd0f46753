# every block instance of a layout with its place and size, in database units
foreach name {HANDOFF_ODB HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "macro_places: $name is not set"
  }
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out [open $::env(HANDOFF_OUT) w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
