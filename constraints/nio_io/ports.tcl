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
  port_budget $outside [expr {0.40 * $test_period}] {phy_* sp_* cfg_* stat_* evt_* mbist_* test_mode *_rst_n}
} else {
  # phy write side
  set outside [at_mean_arrival wstb_clk]
  port_budget $outside [expr {0.35 * $strobe_period}] {phy_wr_*}

  # phy read side
  set outside [at_mean_arrival rden_clk]
  port_budget $outside [expr {0.35 * $strobe_period}] {phy_rd_*}

  # spine
  set outside [at_mean_arrival core_clk]
  port_budget $outside [expr {0.55 * $core_period}] {sp_*}

  # mbist and scan
  port_budget $outside [expr {0.50 * $core_period}] {mbist_* scan_in* scan_out*}

  # straps and resets, bounded by set_max_delay
  set_input_delay {*}$outside 0.0 [get_ports {test_mode scan_en core_rst_n}]
  set_input_delay {*}[at_mean_arrival wstb_clk] 0.0 [get_ports wstb_rst_n]
  set_input_delay {*}[at_mean_arrival rden_clk] 0.0 [get_ports rden_rst_n]

  # register file, on a virtual clock
  # 40% each way leaves 800 ps to the capture word select, which passes from port to port
  port_budget {-clock ahb_clk} [expr {0.40 * $register_period}] {cfg_* stat_* evt_*}
  if {$sdc_mode eq "flow"} {
    # Shift and capture time these ports from the tester clock's mean
    # arrival, where the strobe registers that take them sit later on their
    # trees: the flow repairs that hold from the core clock's mean arrival.
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -min -add_delay 0.0 [get_ports -filter "direction == input" cfg_*]
    set_output_delay {*}$outside -min -add_delay 0.0 [get_ports -filter "direction == output" {cfg_* stat_* evt_*}]
    # The same holds for the PHY inputs and the strobe resets, whose
    # registers hang on the strobe trees: at the fast corner the flow's hold
    # margin did not cover the difference (run route-3, -8.8 ps hold from
    # phy_rd_en and -7.5 ps removal from rden_rst_n in shift and capture).
    set_input_delay {*}$outside -min -add_delay 0.0 [get_ports -filter "direction == input" {phy_* wstb_rst_n rden_rst_n}]
  }
}
