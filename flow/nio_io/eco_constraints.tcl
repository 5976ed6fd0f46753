# Hold margin for the ECO's test-mode round (flow/scripts/eco.tcl sources
# this after each mode's constraints): the top's clock skew at this
# partition's pins, which its own sign-off does not see.
# In shift and capture the top brings the tester clock to the strobe pins by
# test legs beside the core tree. At the fast corner the legs reached
# wstb_clk and rden_clk 11 to 12 ps ahead of core_clk (run top-h), and with
# the derates on the legs' own cells flat timing read the hold of the
# crossings from the strobe domains 26.3 ps worse than this partition's
# sign-off did (u_wr_core.u_write_gray_sync.stage1[4]: +13.2 ps alone,
# -13.1 ps flat, with partition run eco-5b). The registers that take a
# crossing from the other clock's registers, the synchronizers' first stages
# and the clock switches' stages, therefore get ECO_SYNC_HOLD_MARGIN ps of
# hold uncertainty over the tester clock's own 10 ps
# (constraints/nio_io/clocks.tcl). Those that a port feeds are left out: the
# top's skew does not reach them, and the delay that the margin put on the
# port's net also reaches the port's other loads (in run eco-6 an HB4xp67
# hold cell on sp_rd_flush_req, 105 ps at the slow corner, on the way to
# u_rd_core.in_valid).
set sync_cells [get_cells -hierarchical {*sync*stage1* *clock_switch*stage*}]
if {[llength $sync_cells] == 0} {
  error "eco: no synchronizer first stages found"
}
set sync_clock_pins {}
set port_fed 0
foreach cell $sync_cells {
  set name [get_full_name $cell]
  # registers only: the pattern also finds the tie cells beside them
  if {[get_pins -quiet $name/D] eq "" || [get_pins -quiet $name/CLK] eq ""} {
    continue
  }
  # the hold paths into D, each from its own startpoint (get_fanin stopped
  # this session with a segmentation fault)
  set from_port 0
  foreach path [find_timing_paths -to [get_pins $name/D] -path_delay min \
                  -endpoint_path_count 100 -unique_paths_to_endpoint] {
    if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""} {
      set from_port 1
    }
  }
  if {$from_port} {
    incr port_fed
    continue
  }
  lappend sync_clock_pins [get_pins $name/CLK]
}
puts "eco: $port_fed crossing registers fed by a port, without the margin"
set_clock_uncertainty -hold [expr {10.0 + $::env(ECO_SYNC_HOLD_MARGIN)}] $sync_clock_pins
puts "eco: [llength $sync_clock_pins] crossing registers with $::env(ECO_SYNC_HOLD_MARGIN) ps more hold margin"
