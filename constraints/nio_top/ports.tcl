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
  port_budget $outside [expr {0.40 * $test_period}] {pb* phy_* ahb_h* test_mode *_rst_n}
} else {
  # page buffers
  set outside [at_mean_arrival core_clk]
  port_budget $outside [expr {0.45 * $core_period}] {pb*}

  # scan
  # The flow times the chains' ends at test speed, because a slice's chain
  # crosses the die to the west edge (550 ps at placement).
  if {$sdc_mode eq "flow"} {
    port_budget $outside [expr {0.50 * $test_period}] {scan_in* scan_out*}
    # Shift times scan_in from the tester clock's mean over every register,
    # which the short AHB tree pulls ahead of the core tree's (hold -16.8 ps
    # at the fast corner into u_slice0 in run top-d), so hold repair takes
    # the AHB clock's mean as well.
    set_input_delay {*}[at_mean_arrival ahb_clk] -min -add_delay 0.0 [get_ports scan_in*]
  } else {
    port_budget $outside [expr {0.50 * $core_period}] {scan_in* scan_out*}
  }

  # phy write side
  set outside [at_mean_arrival wstb_clk]
  port_budget $outside [expr {0.35 * $strobe_period}] {phy_wr_*}

  # phy read side
  set outside [at_mean_arrival rden_clk]
  port_budget $outside [expr {0.35 * $strobe_period}] {phy_rd_*}

  # ahb
  set outside [at_mean_arrival ahb_clk]
  port_budget $outside [expr {0.50 * $register_period}] {ahb_h*}

  # straps and resets, bounded by set_max_delay
  set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {test_mode scan_en core_rst_n}]
  set_input_delay {*}[at_mean_arrival wstb_clk] 0.0 [get_ports wstb_rst_n]
  set_input_delay {*}[at_mean_arrival rden_clk] 0.0 [get_ports rden_rst_n]
  set_input_delay {*}[at_mean_arrival ahb_clk] 0.0 [get_ports ahb_rst_n]
}
