# spine regions off again, so that legalization and the clock tree are free
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match *_region [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}
source [file join [file dirname [info script]] spine_hops.tcl]

# spare islands, after the spine hops so that they take no station's room
source [file join [file dirname [info script]] .. scripts spares.tcl]
