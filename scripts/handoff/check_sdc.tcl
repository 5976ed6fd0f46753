# a written SDC read back on the level's Verilog netlist, as an integrator reads it
foreach name {HANDOFF_LEVEL HANDOFF_NETLIST HANDOFF_LIBS HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_sdc: $name is not set"
  }
}
suppress_msg 1212 1214
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
puts "check_sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "check_sdc: read with [llength [all_clocks]] clocks"
