# The top's threshold-voltage swaps (flow/scripts/eco_vt.tcl sources this as
# ECO_VT_TCL). The die's constraints time the page-buffer inputs from the
# mean clock arrival over every register of the die, and with the slices'
# clock pins balanced to one arrival (eco_pre.tcl) flat timing read the
# paths from pb0_rd_valid to pb3_rd_valid as the die's tightest, -1.1 to
# +5.6 ps at the slow corner in func and mbist (run top-l:
# u_slice3/u_pb_port.discard[2], of which 23.9 ps in the top's port buffer
# input378, BUFx2 LVT). Inside the slices those paths carry the slice's own
# hold buffers. The port buffers of the four read-valid inputs take the
# lowest threshold voltage.
set block [ord::get_db_block]
set found 0
foreach bterm [$block getBTerms] {
  if {![string match {pb[0-3]_rd_valid} [$bterm getName]]} {
    continue
  }
  incr found
  set buffers 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      vt_swap $inst SL
      incr buffers
    }
  }
  if {$buffers != 1} {
    error "eco vt: [$bterm getName] drives $buffers port buffers, not one"
  }
}
if {$found != 4} {
  error "eco vt: $found read-valid ports, not 4"
}

# The slices' clock trims (eco_pre.tcl) are chosen on estimated wires. On the
# routed layout of run clean-1 slice 3's clock pin arrived 24 ps after the
# other three (363.0 ps against 336.7 to 340.2 ps at the slow corner, no
# derates), and since the die's constraints time the page-buffer inputs from
# the mean clock arrival over every register of the die, that late slice
# moved the reference later for all four: flat timing read -0.2 ps at
# u_slice0/u_pb_port.discard[2] from pb0_rd_valid. Slice 3's two trim
# buffers take the lowest threshold voltage; flat timing of that netlist on
# the same parasitics then read +2.1 ps there in func at the slow corner.
# Slowing slice 0's trim instead would take the top's hold at
# u_slice0/scan_in[6] (+5.0 ps at the fast corner) below zero.
set trims {}
foreach inst [$block getInsts] {
  if {[string match u_slice3_clock_trim* [$inst getName]]} {
    lappend trims $inst
  }
}
if {[llength $trims] != 2} {
  error "eco vt: slice 3 has [llength $trims] clock trim buffers, not the two of run clean-1"
}
foreach inst $trims {
  vt_swap $inst SL
}
