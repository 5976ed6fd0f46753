# The top against the PHY view in func: the top's final netlist and
# parasitics, the partitions by their timing views, the PHY by its late and
# early views, and the strobe clocks created at the PHY's clock pins.
foreach name {HANDOFF_WRAPPER HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF HANDOFF_SLOW_LIBS HANDOFF_FAST_LIBS HANDOFF_PHY_DIR HANDOFF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "phy_timing: $name is not set"
  }
}
set corners {slow fast}
set strobe_period 2222.2

# the PHY's arcs start at its own clock outputs
suppress_msg 1212 1214
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner -max $::env(HANDOFF_PHY_DIR)/nio_phy_late.lib
  read_liberty -corner $corner -min $::env(HANDOFF_PHY_DIR)/nio_phy_early.lib
}
read_verilog $::env(HANDOFF_TOP_NETLIST)
read_verilog $::env(HANDOFF_WRAPPER)
link_design nio_die
read_spef -path u_top $::env(HANDOFF_TOP_SPEF)

# clocks, as the top's func constraints give them
create_clock -name wstb_clk -period $strobe_period [get_pins u_phy/wstb_clk]
create_clock -name rden_clk -period $strobe_period [get_pins u_phy/rden_clk]
set_clock_uncertainty -setup 66.7 [get_clocks {wstb_clk rden_clk}]
set_clock_uncertainty -hold 10.0 [get_clocks {wstb_clk rden_clk}]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports {test_mode scan_en}]

# every data pin of the PHY but the resets must be timed
set phy_inputs [get_pins -filter "direction == input" u_phy/*]
set phy_outputs [get_pins -filter "direction == output" {u_phy/phy_*}]
set untimed {}
foreach pin $phy_inputs {
  if {![llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend untimed [get_full_name $pin]
  }
}
foreach pin $phy_outputs {
  if {![llength [find_timing_paths -through $pin -path_delay max]]} {
    lappend untimed [get_full_name $pin]
  }
}

file delete $::env(HANDOFF_REPORT)
set failed 0
foreach corner $corners {
  set line "$corner:"
  foreach {side way} {"to die" -from "to PHY" -to} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $way [get_cells u_phy] -path_delay $delay -corner $corner -sort_by_slack]
      set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      if {$slack eq "none" || $slack < 0} {
        set failed 1
      }
      append line " $side $check $slack ps,"
      report_checks $way [get_cells u_phy] -path_delay $delay -corner $corner -format full_clock_expanded \
        -digits 1 >> $::env(HANDOFF_REPORT)
    }
  }
  puts [string trimright $line ,]
}

if {[llength $untimed]} {
  puts "untimed PHY pins: [join [lrange $untimed 0 9] { }]"
  set failed 1
}
puts "[expr {$failed ? "FAIL" : "PASS"}] phy timing func: [llength $phy_inputs] PHY inputs and [llength $phy_outputs] outputs, [llength $untimed] untimed, report $::env(HANDOFF_REPORT)"
exit $failed
