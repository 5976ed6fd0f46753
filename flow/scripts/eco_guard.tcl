# Setup guard for a timing ECO round that repairs hold under the test
# modes. Their tester clock has a 10 ns period, so a hold repair under them
# sees no setup cost: in run eco-5 its buffers cost the I/O partition 157 ps
# of setup in func. This session reads the round's input layout with its
# extracted parasitics under one sign-off mode (ECO_GUARD_MODE) and writes
# every endpoint whose setup slack there is under ECO_GUARD_SLACK ps, one
# pin a line with its slack. The ECO keeps those endpoints out of its hold
# repair (flow/scripts/eco.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
# clock gates timed as sign-off times them (flow/scripts/eco_liberty.tcl)
source [file join [file dirname [info script]] eco_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
set ::clock_tree_built 1
set mode $::env(ECO_GUARD_MODE)
read_sdc [file join [file dirname $::env(NIO_FLOW_SDC)] $mode.sdc]
set_propagated_clock [all_clocks]

# times in the session's unit (ps); a guard of 0 ps lists nothing
set limit $::env(ECO_GUARD_SLACK)
set file $::env(RESULTS_DIR)/5_eco_guard_$mode.txt
set stream [open $file.part w]
set count 0
set paths {}
if {$::env(ECO_GUARD_SLACK) > 0} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
}
foreach path $paths {
  set pin [get_property $path endpoint]
  # output ports have no hold repair of their own
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    continue
  }
  puts $stream [format "%s %.1f" [get_full_name $pin] [get_property $path slack]]
  incr count
}
close $stream
file rename -force $file.part $file
puts "eco guard $mode: $count endpoints under $::env(ECO_GUARD_SLACK) ps of setup slack"

# a level's own report under this mode for its ECO edits (ECO_GUARD_TCL)
if {[info exists ::env(ECO_GUARD_TCL)] && $::env(ECO_GUARD_TCL) ne ""} {
  source $::env(ECO_GUARD_TCL)
}
