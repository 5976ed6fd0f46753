# The top's own views, written as the flow writes the partitions': one corner
# a session, from an SDC without port drivers, with the clocks propagated
# from a source latency of zero at the ports.
foreach name {HANDOFF_LEVEL HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

suppress_message STA 1212
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)
read_sdc constraints/$level/views.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIB)
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "abstract: $level $corner written"
