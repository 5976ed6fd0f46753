# the pin table of the last finished layout, then the ports that it lacks
source [file join [file dirname [info script]] pin_table.tcl]

# eleventh scan chain, left of the table's first south pin at its pitch
place_pin -pin_name scan_in[10] -layer M5 -location {15.708 0.042}
place_pin -pin_name scan_out[10] -layer M5 -location {15.084 0.042}
