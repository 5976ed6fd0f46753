# Spine placement regions for global placement. The crossbar stands over the
# sp_ pins of u_io, and each spine station halfway between its slice's sp_
# pins and the crossbar, so that every spine hop is a register-to-register
# wire of about half that distance. Left free, placement pulled the stations
# of slices 0 and 3 towards u_io and left nets of up to 180 um between them
# and their slices, which routed over Liberty's slew limit (run top-d).
# The regions guide global placement only and are removed after it.
set ::block [ord::get_db_block]
set block $::block

proc pin_span {inst_name pattern} {
  set inst [$::block findInst $inst_name]
  set left ""
  set right ""
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$left eq "" || $x < $left} {
      set left $x
    }
    if {$right eq "" || $x > $right} {
      set right $x
    }
  }
  if {$left eq ""} {
    error "place_regions: no $pattern pins on $inst_name"
  }
  return [list $left $right]
}

# the strip between u_io and the slice row, inside the row halos
set io_box [[$block findInst u_io] getBBox]
set slice_box [[$block findInst u_slice0] getBBox]
set row_halo 2.0
set strip_bottom [expr {[ord::dbu_to_microns [$io_box yMax]] + $row_halo}]
set strip_top [expr {[ord::dbu_to_microns [$slice_box yMin]] - $row_halo}]

# The sequencer stays free. In the crossbar's region as well, it cut its
# broadcast hops to the stations from 238 to 132 um at placement, but the
# global router then did not clear its overflow in 30 extra iterations, nor
# in 20 more with the clock root's wide wires dropped (run top-e, stopped
# after 35 minutes), so it is left to placement.
lassign [pin_span u_io sp_*] crossbar_left crossbar_right
set crossbar_middle [expr {($crossbar_left + $crossbar_right) / 2.0}]
set regions [list u_crossbar u_crossbar [list $crossbar_left $crossbar_right]]

# A station's region is 60 um wide around its midpoint, cut back where it
# would overlap the crossbar's.
set station_width 60.0
foreach slice {0 1 2 3} {
  lassign [pin_span u_slice$slice sp_*] left right
  set middle [expr {(($left + $right) / 2.0 + $crossbar_middle) / 2.0}]
  set region_left [expr {$middle - $station_width / 2.0}]
  set region_right [expr {$middle + $station_width / 2.0}]
  if {$middle < $crossbar_middle} {
    set region_right [expr {min($region_right, $crossbar_left)}]
  } else {
    set region_left [expr {max($region_left, $crossbar_right)}]
  }
  lappend regions u_station$slice u_station$slice [list $region_left $region_right]
}

# registers keep their hierarchical names after flattening
foreach {name prefixes span} $regions {
  lassign $span left right
  set area [list $left $strip_bottom $right $strip_top]
  create_voltage_domain ${name}_region -area $area
  set group [$block findGroup ${name}_region]
  set count 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match "${prefix}.*" [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts [format "placement region %s: %.1f to %.1f um, %.1f to %.1f um, %d cells" \
    $name $left $right $strip_bottom $strip_top $count]
}

