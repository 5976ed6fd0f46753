# Threshold-voltage swap on the routed layout: a round of the timing ECO
# ("vt" in ECO_ROUNDS) that gives cells a faster threshold voltage of the
# same footprint. The flavours of an ASAP7 cell share their outline and pin
# shapes and differ only in the implant, so the wires stay as they are, and
# nothing is placed or routed again. The level's ECO_VT_TCL chooses the cells,
# with its reasons, by calling vt_swap.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
# clock gates timed as sign-off times them (flow/scripts/eco_liberty.tcl)
source [file join [file dirname [info script]] eco_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set vt_swapped 0
# inst: a database instance; vt: the suffix of the flavour wanted (SL, L, R)
proc vt_swap {inst vt} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [$master getName] -> stem old]} {
    error "eco vt: [$inst getName] ([$master getName]) has no threshold-voltage flavours"
  }
  if {$old eq $vt} {
    return
  }
  set new [[ord::get_db] findMaster ${stem}_$vt]
  if {$new eq "NULL"} {
    error "eco vt: no master ${stem}_$vt for [$inst getName]"
  }
  if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
    error "eco vt: ${stem}_$vt differs in outline from [$master getName]"
  }
  $inst swapMaster $new
  incr ::vt_swapped
  puts "eco vt: [$inst getName] [$master getName] to ${stem}_$vt"
}

if {![info exists ::env(ECO_VT_TCL)] || $::env(ECO_VT_TCL) eq ""} {
  error "eco vt: ECO_VT_TCL names no swaps"
}
source $::env(ECO_VT_TCL)
if {$vt_swapped == 0} {
  error "eco vt: no cell swapped"
}
puts "eco vt: $vt_swapped cells swapped"
write_db $::env(RESULTS_DIR)/5_2_route.odb
