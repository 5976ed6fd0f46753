# The mode's SDC as sign-off reads it, written back with every sourced file,
# procedure and mean-arrival reference resolved on the final layout. Both
# corners are loaded, so that each reference pin is the one chosen for both.
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_ODB HANDOFF_SPEF HANDOFF_SLOW_LIBS HANDOFF_FAST_LIBS HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdc: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc [file normalize constraints/$level/$mode.sdc]

suppress_message STA 1212
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "write_sdc: $level $mode [llength [all_clocks]] clocks"
