# partition clock pins
# The registers of a partition are clocked at its pin plus the internal
# latency of its view. The tree builder balances the pins against the top's
# registers only roughly, and it ignores latency set on pins, so each pin gets
# a chain of buffers until the partition's registers meet the mean arrival of
# the top's registers that exchange data with it. The slow corner sets the
# chain, and timing repair takes what is left at either corner.
#
# The macro tree reaches the end slices over 150 um and more of one wire,
# which left 165 ps of slew at their pins. A pin with more than 60 ps of slew
# therefore gets a first buffer halfway along that wire.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_partners.tcl]

set clock core_clk
set chain_buffer BUFx24_ASAP7_75t_L
set chain_step 35.0
set block [ord::get_db_block]

set top_registers [top_registers $clock [block_masters $block]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_iterm [$inst findITerm $clock]
  if {![$master isBlock] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]

  # the top's registers on the partition's ports
  lassign [partition_clock_target $inst $top_registers] target count
  if {$count == 0} {
    continue
  }

  # a repeater halfway from the driver, delay buffers at the pin's edge
  set internal [view_latency [$master getName] $clock]
  lassign [pin_edge_location $inst $clock_iterm] x y
  if {[get_property [get_pins $name/$clock] slew_max_rise] > 60.0} {
    lassign [[[[$clock_iterm getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
    set half_x [expr {($x + [ord::dbu_to_microns $driver_x]) / 2.0}]
    set half_y [expr {($y + [ord::dbu_to_microns $driver_y]) / 2.0}]
    insert_buffer -load_pins [get_pins $name/$clock] -buffer_cell $chain_buffer \
      -location [list $half_x $half_y] -buffer_name ${name}_clock_repeater
    estimate_parasitics -placement
  }

  set added 0
  set arrival [expr {[get_property [get_pins $name/$clock] arrival_max_rise] + $internal}]
  while {$target - $arrival > $chain_step / 2.0 && $added < 8} {
    set buffer ${name}_clock_delay_$added
    insert_buffer -load_pins [get_pins $name/$clock] -buffer_cell $chain_buffer \
      -location [list $x $y] -buffer_name $buffer
    estimate_parasitics -placement
    set before $arrival
    set arrival [expr {[get_property [get_pins $name/$clock] arrival_max_rise] + $internal}]
    # a buffer that overshoots by more than the miss it cures comes out again,
    # and remove_buffers with no argument would strip every buffer
    set cell [driver_cell [get_pins $name/$clock]]
    if {$arrival - $target > $target - $before && [llength $cell] == 1
        && [string match ${buffer}* [get_full_name $cell]]} {
      remove_buffers $cell
      estimate_parasitics -placement
      set arrival $before
      break
    }
    incr added
  }
  puts [format "%s/%s: %d top registers at %.1f ps, partition registers at %.1f ps with %d delay buffers" \
    $name $clock $count $target $arrival $added]
}

# AHB tree
# In shift and capture the AHB registers share the tester clock with the
# core tree, whose latency the slices set. A chain of buffers after the
# ahb_clk port brings the AHB registers to the mean arrival of the top's
# core registers, so that paths between the two need no hold padding in the
# test modes. In func and mbist the two clocks are asynchronous and their
# crossings are bounded without clock latency.
proc mean_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]] || [string match u_io/* [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

set core_mean [mean_arrival core_clk]
set ahb_net_name [[[$block findBTerm ahb_clk] getNet] getName]
set ahb_box [[lindex [[$block findBTerm ahb_clk] getBPins] 0] getBBox]
set ahb_x [expr {[ord::dbu_to_microns [$ahb_box xMax]] + 2.0}]
set ahb_y [ord::dbu_to_microns [$ahb_box yCenter]]
set ahb_mean [mean_arrival ahb_clk]
set added 0
while {$core_mean - $ahb_mean > $chain_step / 2.0 && $added < 16} {
  set loads [get_pins -of_objects [get_nets $ahb_net_name] -filter "direction == input"]
  insert_buffer -load_pins $loads -buffer_cell $chain_buffer \
    -location [list [expr {$ahb_x + 2.0 * $added}] $ahb_y] -buffer_name ahb_clock_delay_$added
  estimate_parasitics -placement
  set ahb_mean [mean_arrival ahb_clk]
  incr added
}
puts [format "ahb_clk: registers at %.1f ps against core registers at %.1f ps with %d delay buffers" \
  $ahb_mean $core_mean $added]

# test clock selects
# In shift and capture u_io's strobe pins must see the core clock when its
# core_clk pin does, as in the partition's own sign-off. u_io's core_clk pin
# is on its north edge and the strobe pins on its south edge, so each test
# leg runs round the partition: a BUFx24 repeater at u_io's corner on the
# select's side drives the leg along the strip under u_io (without it, a
# repeater placed on the straight line landed inside the partition and was
# legalized away, and the leg had 174 ps of slew). The repeater's input joins
# the tree above u_io's core_clk pin at the lowest net from which the strobe
# pin is not late, and small delay buffers make up the rest. The layout
# constraints hold the test legs off, so each arrival is read with the leg
# turned on for the moment.
proc test_leg_arrival {select strobe_pin} {
  set_case_analysis 1 [get_pins $select.u_mux/B2]
  set_case_analysis 0 [get_pins $select.u_mux/A2]
  set arrival [get_property [get_pins u_io/$strobe_pin] arrival_max_rise]
  unset_case_analysis [get_pins $select.u_mux/A2]
  set_case_analysis 0 [get_pins $select.u_mux/B2]
  return $arrival
}

set test_buffer BUFx2_ASAP7_75t_L
set test_tolerance 7.0
set io_inst [$block findInst u_io]
set io_box [$io_inst getBBox]
set io_core_arrival [get_property [get_pins u_io/core_clk] arrival_max_rise]
foreach {select strobe_pin} {u_wstb_test_select wstb_clk u_rden_test_select rden_clk} {
  set mux [$block findInst $select.u_mux]
  if {$mux eq "NULL"} {
    error "no test clock select $select.u_mux"
  }
  set test_input [$mux findITerm B1]
  set test_pin [get_pins $select.u_mux/B1]

  # beside the strobe pin, under u_io
  set pin_box [[$io_inst findITerm $strobe_pin] getBBox]
  set mux_x [ord::dbu_to_microns [$pin_box xCenter]]
  set mux_y [expr {[ord::dbu_to_microns [$io_box yMin]] - 1.0}]
  $mux setLocation [ord::microns_to_dbu $mux_x] [ord::microns_to_dbu $mux_y]

  # the repeater at u_io's nearer south corner, first on u_io's core_clk net
  set west [expr {[ord::dbu_to_microns [$io_box xMin]] - 1.0}]
  set east [expr {[ord::dbu_to_microns [$io_box xMax]] + 1.0}]
  set corner_x [expr {$mux_x - $west <= $east - $mux_x ? $west : $east}]
  set tap [[$io_inst findITerm core_clk] getNet]
  if {[$test_input getNet] ne "NULL"} {
    $test_input disconnect
  }
  $test_input connect $tap
  estimate_parasitics -placement
  insert_buffer -load_pins $test_pin -buffer_cell $chain_buffer \
    -location [list $corner_x $mux_y] -buffer_name ${select}_test_repeater
  estimate_parasitics -placement
  set leg_input [[[[$test_input getNet] getFirstOutput] getInst] findITerm A]

  # up the tree from u_io's core_clk pin, short of the port's own net
  while {1} {
    $leg_input disconnect
    $leg_input connect $tap
    estimate_parasitics -placement
    set arrival [test_leg_arrival $select $strobe_pin]
    if {$arrival <= $io_core_arrival + $test_tolerance} {
      break
    }
    set upper [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    set tap $upper
  }

  set added 0
  while {$io_core_arrival - $arrival > $test_tolerance && $added < 16} {
    set buffer ${select}_test_delay_$added
    insert_buffer -load_pins $test_pin -buffer_cell $test_buffer \
      -location [list $mux_x [expr {$mux_y - 1.0}]] -buffer_name $buffer
    estimate_parasitics -placement
    set before $arrival
    set arrival [test_leg_arrival $select $strobe_pin]
    set cell [driver_cell $test_pin]
    if {$arrival - $io_core_arrival > $io_core_arrival - $before && [llength $cell] == 1
        && [string match ${buffer}* [get_full_name $cell]]} {
      remove_buffers $cell
      estimate_parasitics -placement
      set arrival $before
      break
    }
    incr added
  }
  puts [format "%s: test leg on %s, u_io/%s at %.1f ps against u_io/core_clk at %.1f ps, leg slew %.1f ps, %d delay buffers" \
    $select [$tap getName] $strobe_pin $arrival $io_core_arrival [get_property $test_pin slew_max_rise] $added]
}

source [file join [file dirname [info script]] .. scripts cts_post.tcl]
