# Setup slack at each slice's edge under one sign-off mode, for the ECO's
# clock trim (eco_pre.tcl): flow/scripts/eco_guard.tcl sources this as
# ECO_GUARD_TCL on the round's input layout and parasitics. One line a
# slice: its name, the worst setup slack of the paths into its inputs and
# of the paths out of its outputs, and the worst hold slack of the paths
# into its inputs other than scan, in ps.
proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}
set file $::env(RESULTS_DIR)/5_eco_slice_slack_$mode.txt
set stream [open $file.part w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  set in [worst_slack max -to $inputs]
  set out [worst_slack max -through $outputs]
  # The scan inputs come from the die's scan_in ports with over 8 ns of
  # setup slack (run top-h: u_slice0/scan_in[9], 18.5 ps of hold in func,
  # 8,976 ps of setup), so the ECO's hold repair under shift mends them at
  # no cost, and they don't bound the trim.
  set data_inputs {}
  foreach pin $inputs {
    if {![string match $name/scan_in* [get_full_name $pin]]} {
      lappend data_inputs $pin
    }
  }
  set hold [worst_slack min -to $data_inputs]
  puts $stream [format "%s %.1f %.1f %.1f" $name $in $out $hold]
  puts [format "eco guard %s: %s, setup %.1f ps in, %.1f ps out, hold %.1f ps in" $mode $name $in $out $hold]
}
close $stream
file rename -force $file.part $file
