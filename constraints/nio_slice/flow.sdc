set sdc_mode flow
set constraints [file dirname [file normalize [info script]]]

# the flow reads a copy of this file from its results folder
if {![file exists [file join $constraints clocks.tcl]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}

source [file join $constraints clocks.tcl]
source [file join $constraints exceptions.tcl]
source [file join $constraints drivers.tcl]
source [file join $constraints ports.tcl]

# The MBIST owner flag (u_march.owns) selects every collar mux of the four
# banks, and the repair map's scan enable reaches every map entry. Repair
# buffered each of them as one 87-load net behind a BUFx10, whose routed
# wires went over Liberty's slew limit at the fast corner (run route-3).
# A fanout bound makes the flow's repair split such nets into a tree.
set_max_fanout 32 [current_design]
