source /opt/signoff/sdc.tcl

proc port_budget {outside max_delay patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $max_delay $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max_delay $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

if {$sdc_mode in {shift capture}} {
  # tester
  set outside [at_mean_arrival test_clk]
  port_budget $outside [expr {0.50 * $test_period}] {scan_*}
  # 40% each way leaves a fifth of the tester period to paths from port to port
  port_budget $outside [expr {0.40 * $test_period}] {pb_* sp_* mbist_* test_mode core_rst_n}
} else {
  # page buffer
  set outside [at_mean_arrival core_clk]
  port_budget $outside [expr {0.50 * $core_period}] {pb_*}
  if {$sdc_mode eq "flow"} {
    # At the top the page-buffer pins pass straight from the die edge, with
    # no room for a buffer, and are timed from the top's mean arrival, which
    # leads this partition's registers (36 ps of hold at the fast corner in
    # the top's global route). The partition repairs that hold itself.
    set_input_delay {*}$outside -min -50.0 [get_ports -filter "direction == input" pb_*]
    # At the slow corner the top's mean arrival lags these registers further
    # than this partition's own mean does, and flat timing read 9.6 ps less
    # setup than the partition's sign-off (pb1_rd_valid to
    # u_slice1/u_pb_port.discard[0], run release-1.2), so the flow keeps 20 ps
    # more setup at these inputs.
    set_input_delay {*}$outside -max [expr {0.50 * $core_period + 20.0}] [get_ports -filter "direction == input" pb_*]
  }

  # spine
  port_budget $outside [expr {0.55 * $core_period}] {sp_*}

  # mbist and scan
  port_budget $outside [expr {0.50 * $core_period}] {mbist_* scan_in* scan_out*}

  # straps and reset, bounded by set_max_delay
  set_input_delay {*}$outside 0.0 [get_ports {test_mode scan_en core_rst_n}]
}
