set root [file dirname [file dirname [file normalize [info script]]]]

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat timing: cannot run: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) == 1}]
set variant [expr {[info exists ::env(FLAT_VARIANT)] && $::env(FLAT_VARIANT) ne "" ? $::env(FLAT_VARIANT) : "base"}]
set label "$mode $corner, nio_top $variant"
if {$trial} {
  append label " (trial, not a sign-off result)"
}

proc give_up {message} {
  global label
  puts "FAIL flat timing $label: cannot run: $message"
  exit 1
}
puts "netlists: $::env(FLAT_NETLISTS)"
foreach variable {FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_IO_SPEF} {
  if {[info exists ::env($variable)]} {
    puts "[string tolower [string range $variable 5 end]]: $::env($variable)"
  }
}

# liberty of the one corner
set corner_tag [dict get {slow _SS_ fast _FF_} $corner]
set typical_only {}
foreach file $::env(FLAT_LIBS) {
  if {![file readable $file]} {
    give_up "no liberty $file"
  }
  if {[catch {read_liberty $file} message]} {
    give_up "liberty $file did not read: $message"
  }
  if {[string first $corner_tag [file tail $file]] < 0} {
    set stream [open $file]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $stream
    }
    set head [read $stream 4096]
    close $stream
    if {![regexp {library\s*\(\s*"?([^\s")]+)} $head -> library]} {
      give_up "no library name in $file"
    }
    lappend typical_only $library
  }
}

# partitions as netlists, with the top linked over them
foreach file $::env(FLAT_NETLISTS) {
  if {![file readable $file]} {
    give_up "no netlist $file"
  }
  if {[catch {read_verilog $file} message]} {
    give_up "netlist $file: $message"
  }
}
if {[catch {with_output_to_variable link_log { link_design nio_top }} message]} {
  give_up "nio_top did not link: $message"
}
puts -nonewline $link_log
set mismatches [regexp -all -line {^Warning.*does not match net size} $link_log]
if {$mismatches > 0} {
  give_up "$mismatches partition ports whose width differs from the top's net"
}
set partitions {u_slice0 nio_slice u_slice1 nio_slice u_slice2 nio_slice u_slice3 nio_slice u_io nio_io}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module ||
      ![get_property $cell is_hierarchical]} {
    give_up "$instance is not a netlist of $module"
  }
}

# Taps and fill have no timing view. Any other cell without one would drop
# its paths without a word, so it stops the check.
set cells 0
set untimed [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  if {[$instance liberty_cell] ne "NULL"} {
    incr cells
  } else {
    set master [get_property $instance ref_name]
    if {![string match TAPCELL* $master] && ![string match FILLER* $master] &&
        ![string match DECAP* $master]} {
      dict incr untimed $master
    }
  }
}
if {[dict size $untimed] > 0} {
  give_up "cells with no timing view: $untimed"
}

# Parasitics, one file for each copy of a partition. The top's file goes
# first, because read after a partition's it replaces the partition's share
# of every net that crosses its edge.
set spef_note "parasitics of all 6 instances"
set spef_files [list {} FLAT_TOP_SPEF u_slice0 FLAT_SLICE_SPEF u_slice1 FLAT_SLICE_SPEF \
  u_slice2 FLAT_SLICE_SPEF u_slice3 FLAT_SLICE_SPEF u_io FLAT_IO_SPEF]
set missing {}
foreach {path variable} $spef_files {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$file eq "" || ![file readable $file]} {
    lappend missing [expr {$path eq "" ? "nio_top" : $path}]
    continue
  }
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $file} message]} {
    give_up "parasitics $file: $message"
  }
}
if {[llength $missing] > 0} {
  if {!$trial} {
    give_up "no parasitics for [join $missing {, }]"
  }
  set spef_note "no parasitics for [join $missing {, }]"
}
# Sign-off wants every loaded net annotated. Unused inputs have no
# parasitics and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  give_up "no annotation report"
}
set unannotated {}
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set partial [expr {$partial ne ""}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$partial} {
    lappend unannotated $name
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $missing] == 0 && [llength $unannotated] > 0} {
  give_up "[llength $unannotated] loaded nets without parasitics, such as [join [lrange $unannotated 0 2] {, }]"
}

# The placed databases have no clock tree, and propagating an unbuffered
# clock net gives nonsense, so a trial keeps the clocks ideal.
if {!$trial} {
  set ::clock_tree_built 1
}
set sdc [file join $root constraints nio_top $mode.sdc]
if {![file readable $sdc]} {
  give_up "no constraints $sdc"
}
read_sdc $sdc
if {!$trial} {
  set_propagated_clock [all_clocks]
}

# The partitions' own crossings, clock switches and gray pointers are found
# by hierarchical names. Their statements on their own ports are budgets for
# closing the die and are skipped (sdc_flat), because get_ports names the
# die's ports here and would override the top's bounds, such as its two core
# cycles for the core reset.
set ::sdc_flat 1
foreach level {nio_slice nio_io} {
  uplevel #0 [list source [file join $root constraints $level exceptions.tcl]]
}

# derates as in sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach library $typical_only {
  set cells_of_library [get_lib_cells -quiet $library/*]
  if {[llength $cells_of_library] > 0} {
    set_timing_derate -early -cell_delay 0.90 $cells_of_library
    set_timing_derate -late -cell_delay 1.10 $cells_of_library
  }
}

# clock uncertainty from the limits, the first matching entry binding
proc toml_list {text key} {
  if {[regexp "(?n)^\\s*$key\\s*=\\s*\\\[(\[^\\\]\]*)\\\]" $text -> items]} {
    return [regsub -all {[",]} $items " "]
  }
  if {[regexp "(?n)^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> item]} {
    return [list $item]
  }
  return {}
}
set entries {}
foreach file [list [file join $root signoff nio_top.limits.toml] [file join $root signoff nio_top.toml]] {
  if {[catch {open $file} stream]} {
    give_up "no limits $file"
  }
  set text [read $stream]
  close $stream
  foreach block [split [regsub -all {(?n)^\[} $text "\x01\["] "\x01"] {
    if {[string match {\[\[timing.clock\]\]*} $block]} {
      lappend entries $block
    }
  }
}
set uncertainty_note {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach entry $entries {
    set modes [toml_list $entry modes]
    if {[llength $modes] > 0 && $mode ni $modes} {
      continue
    }
    set matched 0
    foreach pattern [toml_list $entry name] {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    lassign [toml_list $entry uncertainty_ns] hold setup
    if {$setup ne ""} {
      set_clock_uncertainty -setup [expr {$setup * 1000.0}] $clock
      set_clock_uncertainty -hold [expr {$hold * 1000.0}] $clock
      lappend uncertainty_note [format "%s %.1f/%.1f" $name [expr {$hold * 1000.0}] [expr {$setup * 1000.0}]]
    }
    break
  }
}
if {[llength $uncertainty_note] == 0} {
  give_up "no clock of $mode has an uncertainty in the limits"
}

# slack
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} >> $report
report_checks -path_delay min -fields {slew cap input_pins} >> $report

proc picoseconds {seconds {sign +}} {
  return [format "%${sign}.1f" [expr {$seconds * 1e12}]]
}
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
if {abs($setup_wns) > 1e-6 || abs($hold_wns) > 1e-6} {
  give_up "no constrained path"
}
set ok [expr {$setup_wns >= 0 && $hold_wns >= 0}]
set verdict [expr {$ok ? "PASS" : "FAIL"}]
puts [format "%s flat timing %s: setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps, %d timed cells, %s, clocks %s, uncertainty (hold/setup ps) %s" \
  $verdict $label [picoseconds $setup_wns] [picoseconds $setup_tns {}] \
  [picoseconds $hold_wns] [picoseconds $hold_tns {}] $cells $spef_note \
  [expr {$trial ? "ideal" : "propagated"}] [join $uncertainty_note {, }]]
if {!$ok} {
  exit 1
}
