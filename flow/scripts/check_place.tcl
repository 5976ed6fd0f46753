source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

proc fail {item message} {
  global failures
  lappend failures $item
  puts "FAIL $item: $message"
}

# constraints
# The committed SDC is read here rather than the flow's rewritten copy, which
# silently drops every pattern that matched nothing.
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-\d+\].*(not found|no valid objects|matches nothing)} $line]} {
    fail sdc $line
  }
}

# Every check but that for multiple clocks, because the flow SDC covers all
# modes, so the registers behind a clock switch see both of its clocks.
tee -quiet -variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks
}
set setup_lines [split [string trim $setup_messages] "\n"]

# The spare flops' clock pins are tied low until a metal-only change uses
# them (flow/scripts/spares.tcl), so they alone may stand as unclocked.
set kept {}
set header ""
set listed {}
foreach line [concat $setup_lines [list ""]] {
  if {[regexp {^\s+\S} $line]} {
    if {$header ne "" && [string match "*unclocked register/latch pins*" $header]
        && [regexp {^\s+nio_spare_\d+_\d+_[a-z0-9]+/CLK$} $line]} {
      continue
    }
    lappend listed $line
    continue
  }
  if {$header ne "" && ([llength $listed] > 0 || ![string match "*unclocked register/latch pins*" $header])} {
    lappend kept $header {*}$listed
  }
  set header $line
  set listed {}
}
set setup_lines $kept
if {[llength $setup_lines] > 0} {
  fail check_setup "[llength $setup_lines] lines, first:\n[join [lrange $setup_lines 0 19] \n]"
}

# macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail macro/$name "placement status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro/$name "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail macro/$name "origin ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macro/[[lindex $macros $i] getName] "overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

if {[catch {check_placement -verbose} message]} {
  fail placement $message
}

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      fail supply/[$inst getName] "[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail supply/[$net getName] $message
    } else {
      puts "supply [$net getName] connected"
    }
  }
}

if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: clean"
