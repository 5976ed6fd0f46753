# mode straps
if {$sdc_mode eq "shift"} {
  # shift loads the chains, with the reset synchronizers, macros and clock switches bypassed
  set_case_analysis 1 [get_ports test_mode]
  # every scan mux selects the chain
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
  # capture takes one functional cycle from the tester, with the same bypasses as shift
  set_case_analysis 1 [get_ports test_mode]
  # every scan mux selects the functional input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode in {func mbist}} {
  # no scan test, so the reset synchronizers, macros and clock switches are in use
  set_case_analysis 0 [get_ports test_mode]
  # the chains are idle outside scan test
  set_case_analysis 0 [get_ports scan_en]
} else {
  # the layout flow sees every mode; the straps change only between tester
  # cycles, so they are bounded by the tester period and not the core period
  set_max_delay $test_period -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  # straps and reset pins reach outputs through the scan bypass, which capture
  # times, and the strobe resets also through u_io's gates of the PHY outputs,
  # which func times
  set_false_path -from [get_ports {test_mode scan_en *_rst_n}] -to [all_outputs]
  # u_io's strobe pins carry the PHY strobe clocks in the layout, and the
  # clock-tree step balances the test legs of the selects by hand
  set test_selects [get_cells {u_wstb_test_select.u_mux u_rden_test_select.u_mux}]
  set_case_analysis 0 [get_pins -of_objects $test_selects -filter "lib_pin_name == B2"]
  # test_mode is static and changes only under reset, so the selects need no gating check
  set_disable_inferred_clock_gating $test_selects
  # Once the tree is built, the AHB registers sit at the core registers' mean
  # arrival and u_io's strobe pins at its core pin in the test modes, so the
  # layout's hold checks between the AHB clock and the PHY strobe clocks no
  # longer stand for any mode: func and mbist have none, and the test modes
  # clock both sides from the core tree. A clock of the layout's own on the
  # test legs was tried (run top-f) and stopped the PHY strobe clocks at the
  # selects, which left the PHY inputs' hold unrepaired (-203 ps).
  if {[info exists ::clock_tree_built]} {
    set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks {wstb_clk rden_clk}]
    set_false_path -hold -from [get_clocks {wstb_clk rden_clk}] -to [get_clocks ahb_clk]
  }
}

# resets
if {$sdc_mode ni {shift capture}} {
  # the reset pins are asynchronous and released through a reset synchronizer in each clock that uses them
  # The core reset crosses the die to all four slices (over 1.2 ns to the
  # far one). Release may differ by a cycle between levels, which every
  # interface between them allows for, so it is bounded by two core cycles.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
  set_max_delay $strobe_period -ignore_clock_latency -from [get_ports {wstb_rst_n rden_rst_n}]
  set_max_delay $register_period -ignore_clock_latency -from [get_ports ahb_rst_n]
  # The flow keeps removal at the reset synchronizers, because the test
  # modes time the reset pins from the tester, and hold repair then covers it.
  if {$sdc_mode ne "flow"} {
    set_false_path -hold -from [get_ports {core_rst_n wstb_rst_n rden_rst_n ahb_rst_n}]
  }
}

# register file crossings
if {$sdc_mode ni {shift capture}} {
  # Commands, settings, status levels, event toggles and the words read behind
  # a synchronized done flag stay stable for two receiving cycles, so each
  # crossing is bounded by the receiving period and has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
  set_max_delay $strobe_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks {wstb_clk rden_clk}]
  set_max_delay $register_period -ignore_clock_latency -from [get_clocks {core_clk wstb_clk rden_clk}] -to [get_clocks ahb_clk]
  # The flow keeps these hold checks, because capture and shift time the same
  # paths on one tester clock.
  if {$sdc_mode ne "flow"} {
    set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks {core_clk wstb_clk rden_clk}]
    set_false_path -hold -from [get_clocks {core_clk wstb_clk rden_clk}] -to [get_clocks ahb_clk]
  }
}

# scan ports
if {$sdc_mode in {func mbist}} {
  # The partitions' timing views keep their scan arcs for the test modes, and
  # scan_en cannot disable them from here. The tester holds the chains'
  # inputs still outside scan test, so they are bounded by the tester period;
  # where a chain starts in a strobe domain of u_io that bound is a crossing
  # from the port's core clock, with no hold check. The chains' ends are cut.
  set_max_delay $test_period -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {wstb_clk rden_clk}]
  set_false_path -to [get_ports scan_out*]
} elseif {$sdc_mode eq "flow"} {
  # The chains reach the partitions' strobe clocks, so the flow bounds them at
  # test speed. Their hold checks stay, since shift times them on the tester
  # clock.
  set_max_delay $test_period -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay $test_period -ignore_clock_latency -to [get_ports scan_out*]
}
