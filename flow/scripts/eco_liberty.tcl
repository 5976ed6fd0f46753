# Clock gates timed as sign-off times them, for the ECO's sessions. The kit's
# Liberty gives one of the integrated clock gate's falling clock arcs (CLK to
# GCLK) a 'when' of "(ENA) + (!ENA * SE)", false under case analysis with ENA
# and SE at 0, and there the timer stops the gate's clock. Sign-off times
# that arc whatever the enable. In the test modes the
# strobe legs of the FIFO banks' clock switches then carry the tester clock,
# which moves the tester clock's mean arrival, and with it the reference of
# the port budgets: in run trial-2 the I/O partition's last ECO round read
# +4.5 ps of hold at u_rd_bank1.u_ram/wen_in in shift where sign-off read
# -2.0 ps, the port budget's reference register 6.6 ps later (runs/closure.rst,
# "I/O hold at the register file's write enable").
# This file rewrites the corner lists (CORNER_LIB_FILES of each corner in
# CORNERS) ahead of the flow's read_liberty.tcl: each library with a clock
# gate's timing arc whose 'when' is false with ENA and SE at 0 is replaced by
# a run-time copy without those lines, in OBJECTS_DIR/eco_lib. The other
# arcs keep their conditions, and the other libraries are read as they are.
# With the copies, the timer read -2.0 ps at u_rd_bank1.u_ram/wen_in on
# trial-2's layout, as sign-off did.

# whether a 'when' of a clock gate's arc is false with ENA and SE at 0; a
# condition on any other pin is kept
proc eco_liberty_off_at_zero {condition} {
  if {![regexp {^[()!*+ ENASE]*$} $condition]} {
    return 0
  }
  set test [string map {ENA 0 SE 0 * && + ||} $condition]
  return [expr "!($test)"]
}

# the lines of one library, with those 'when' lines of the clock gates' arcs
# from CLK to GCLK left out; returns the number of lines left out
proc eco_liberty_copy {source target} {
  set in [open $source rb]
  if {[string match *.gz $source]} {
    zlib push gunzip $in
  }
  fconfigure $in -encoding iso8859-1 -translation auto
  set out [open $target.part w]
  fconfigure $out -encoding iso8859-1 -translation lf
  set dropped 0
  set depth 0
  set cell_depth -1
  set timing_depth -1
  set gate 0
  set output 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set gate [string match ICG* $name]
      set output 0
      set cell_depth $depth
    } elseif {$gate && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set output [expr {$pin eq "GCLK"}]
    } elseif {$gate && $output && [regexp {^\s*timing\s*\(} $line]} {
      set timing_depth $depth
    } elseif {$gate && $timing_depth >= 0 && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> condition]
              && [eco_liberty_off_at_zero $condition]} {
      incr dropped
      continue
    }
    puts $out $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
    if {$cell_depth >= 0 && $depth <= $cell_depth} {
      set cell_depth -1
      set gate 0
    }
  }
  close $in
  close $out
  if {$depth != 0} {
    file delete $target.part
    error "eco liberty: $source ends at brace depth $depth"
  }
  file rename -force $target.part $target
  return $dropped
}

set eco_lib_dir $::env(OBJECTS_DIR)/eco_lib
file mkdir $eco_lib_dir
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  set files {}
  foreach file $::env($key) {
    set name [file tail $file]
    regsub {\.gz$} $name {} name
    set copy $eco_lib_dir/$name
    # a copy is kept only where lines were left out; the marker says that
    # the source was read and had none
    set none $eco_lib_dir/$name.none
    if {![file exists $copy] && ![file exists $none]} {
      if {[eco_liberty_copy $file $copy] == 0} {
        file delete $copy
        close [open $none w]
      } else {
        puts "eco liberty: $name without the clock gates' 'when'"
      }
    }
    if {[file exists $copy]} {
      lappend files $copy
    } else {
      lappend files $file
    }
  }
  set ::env($key) $files
}
