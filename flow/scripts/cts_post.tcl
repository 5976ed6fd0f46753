# branch buffers beside their loads
if {[env_var_equals CTS_CENTROID 1]} {
  source [file join [file dirname [info script]] cts_centroid.tcl]
}

# Each macro clock pin gets a leaf buffer of its own, beside the pin and
# driven from the same net as the leaf buffer of the register nearest to the
# pin, so that the macro is clocked at the depth of its registers. Joined to
# that register's leaf net instead, a bank's clock pin stretched the leaf
# wire 26 um and left 71 ps of clock slew at the register (limit 60).
set block [ord::get_db_block]
set macro_buffer_index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name registers
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  set pin_box [$pin getBBox]
  set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach name $registers {
    set register [$block findInst $name]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no register shares the clock of $inst_name/$pin_name"
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set driver_master [expr {$leaf_driver eq "" ? "" : [$leaf_driver getMaster]}]
  if {$driver_master eq "" || ![string match {BUF*} [$driver_master getName]]} {
    # no leaf buffer to copy (a clock gate or the port itself drives the
    # registers): the pin joins the leaf net
    $pin connect $leaf_net
    puts "macro clock pin $inst_name/$pin_name joins [$leaf_net getName]"
    continue
  }
  set input_net ""
  set output_name ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
    }
  }
  foreach mterm [$driver_master getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      set input_name [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output_name [$mterm getName]
    }
  }
  set name clkbuf_macro_$macro_buffer_index
  incr macro_buffer_index
  set buffer [odb::dbInst_create $block $driver_master $name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm $input_name] connect $input_net
  [$buffer findITerm $output_name] connect $net
  $pin connect $net
  # beside the pin; detailed placement below moves it to the nearest free site
  $buffer setLocation [expr {int($macro_x)}] [expr {int($macro_y)}]
  $buffer setPlacementStatus PLACED
  puts "macro clock pin $inst_name/$pin_name: $name ([$driver_master getName]) on [$input_net getName], beside [$leaf_driver getName]"
}
global_connect
detailed_placement

# port budgets follow the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
source $::env(NIO_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
