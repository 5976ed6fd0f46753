# Every statement here names a port. Flat timing of the die (sdc_flat set)
# holds the ports to the die's own constraints, so it takes none of them.
if {[info exists sdc_flat]} {
  return
}

# mode straps
if {$sdc_mode eq "shift"} {
  # shift loads the chains, with the reset synchronizer and the cache banks bypassed
  set_case_analysis 1 [get_ports test_mode]
  # every scan mux selects the chain
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
  # capture takes one functional cycle from the tester, with the same bypasses as shift
  set_case_analysis 1 [get_ports test_mode]
  # every scan mux selects the functional input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode in {func mbist}} {
  # no scan test, so the reset synchronizer and the cache banks are in use
  set_case_analysis 0 [get_ports test_mode]
  # the chains are idle outside scan test
  set_case_analysis 0 [get_ports scan_en]
} else {
  # the layout flow sees every mode; the straps change only between tester
  # cycles, so they are bounded by the tester period and not the core period
  set_max_delay $test_period -ignore_clock_latency -from [get_ports {test_mode scan_en}]
}

# reset
if {$sdc_mode ni {shift capture}} {
  # the reset pin is asynchronous and released through the reset synchronizer
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  # The flow keeps removal at the reset synchronizers, because the test
  # modes time the reset pins from the tester, and hold repair then covers it.
  if {$sdc_mode ne "flow"} {
    set_false_path -hold -from [get_ports core_rst_n]
  }
}
