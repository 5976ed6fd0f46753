# Flat timing of the die (sdc_flat set) holds the ports to the die's own
# constraints, so it takes only the statements on cells and clocks below.

# mode straps
if {![info exists sdc_flat]} {
  if {$sdc_mode eq "shift"} {
    # shift loads the chains, with the reset synchronizers, fifo banks and clock switches bypassed
    set_case_analysis 1 [get_ports test_mode]
    # every scan mux selects the chain
    set_case_analysis 1 [get_ports scan_en]
  } elseif {$sdc_mode eq "capture"} {
    # capture takes one functional cycle from the tester, with the same bypasses as shift
    set_case_analysis 1 [get_ports test_mode]
    # every scan mux selects the functional input
    set_case_analysis 0 [get_ports scan_en]
  } elseif {$sdc_mode in {func mbist}} {
    # no scan test, so the reset synchronizers, fifo banks and clock switches are in use
    set_case_analysis 0 [get_ports test_mode]
    # the chains are idle outside scan test
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # the layout flow sees every mode; the straps change only between tester
    # cycles, so they are bounded by the tester period and not the core period
    set_max_delay $test_period -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  }
}

# fifo bank clock switches
set strobe_legs [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_switch*strobe_gate*]
set core_legs [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_switch*core_gate*]
if {$sdc_mode eq "func"} {
  # the MBIST select is low, so the strobe clocks drive the banks and the core legs stay closed
  set_case_analysis 0 [get_pins -of_objects $core_legs -filter "lib_pin_name == ENA"]
} elseif {$sdc_mode eq "mbist"} {
  # MBIST holds the strobe domains in reset and closes the strobe legs before the core legs open
  set_case_analysis 0 [get_pins -of_objects $strobe_legs -filter "lib_pin_name == ENA"]
} elseif {$sdc_mode eq "flow" && ![info exists sdc_views]} {
  # The layout flow would run both legs of each switch at once. A core leg
  # opens only in MBIST, with both strobe domains held in reset, so the flow
  # stops the core clock there and times the banks on their strobe legs, as
  # func and the test modes do. The MBIST paths on the core legs are left to
  # sign-off and the ECO's MBIST rounds.
  set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins -of_objects $core_legs -filter "lib_pin_name == GCLK"]
}

# resets
if {![info exists sdc_flat]} {
  if {$sdc_mode ni {shift capture}} {
    # the reset pins are asynchronous and released through each domain's reset synchronizer
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    set_max_delay $strobe_period -ignore_clock_latency -from [get_ports {wstb_rst_n rden_rst_n}]
    # The flow keeps removal at the reset synchronizers, because the test
    # modes time the reset pins from the tester, and hold repair then covers it.
    if {$sdc_mode ne "flow"} {
      set_false_path -hold -from [get_ports {core_rst_n wstb_rst_n rden_rst_n}]
    }
  }
}

# clock domain crossings
if {$sdc_mode ni {shift capture}} {
  # Synchronizer inputs, handshakes, settings and words held behind a pointer
  # stay stable for two receiving cycles, so each crossing is bounded by the
  # receiving period and has no hold check.
  set_max_delay $strobe_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {wstb_clk rden_clk}]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks {wstb_clk rden_clk}] -to [get_clocks core_clk]
  set_max_delay $strobe_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks {wstb_clk rden_clk}]
  set_max_delay $register_period -ignore_clock_latency -from [get_clocks {wstb_clk rden_clk}] -to [get_clocks ahb_clk]
  # The flow keeps the hold checks between the core and strobe clocks,
  # because capture and shift time the same paths on one tester clock. The
  # register file's clock is virtual here, with no latency, so its ports have
  # no real hold check against a built tree: the flow takes their hold from
  # the core clock's mean arrival instead, as the test modes do (ports.tcl).
  if {$sdc_mode eq "flow"} {
    set_false_path -hold -from [get_clocks ahb_clk]
    set_false_path -hold -to [get_clocks ahb_clk]
  } else {
    set_false_path -hold -from [get_clocks {core_clk ahb_clk}] -to [get_clocks {wstb_clk rden_clk}]
    set_false_path -hold -from [get_clocks {wstb_clk rden_clk}] -to [get_clocks {core_clk ahb_clk}]
  }
  # Gray pointers from the core clock keep the core period, so that all bits
  # of one pointer land within one sampling cycle of the strobe clock.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells -hierarchical {*u_rx*u_read_gray_sync*stage1* *u_tx*u_write_gray_sync*stage1*}]
}
