source [file join [file dirname [info script]] .. scripts cts_pre.tcl]

# The test legs of the clock selects come off before the tree is built, or
# the tree builder takes them for partition pins and stretches the
# partitions' tree down to the die's south edge (77 ps later at u_io in a
# trial). The clock-tree hook joins them to the tree afterwards.
foreach select {u_wstb_test_select u_rden_test_select} {
  set mux [[ord::get_db_block] findInst $select.u_mux]
  if {$mux eq "NULL"} {
    error "no test clock select $select.u_mux"
  }
  [$mux findITerm B1] disconnect
}
