# Routing of the ECO's changed nets with every other wire held, in scratch
# sessions (eco/refused/scratch.tcl). The router leaves corner and
# end-of-line spacing against held wires unchecked, so its own check runs on
# the whole block after each clean session. A marker between a routed net and
# a held one releases the held net for the next session, except a clock net,
# which stays held. Markers that no release can reach are listed and left to
# sign-off's routing check, which drops the checker's false markers at its
# tiles' edges.
source [file join [file dirname [file normalize [info script]]] ../../flow/scripts/eco_route.tcl]
set refused_scratch [file join [file dirname [file normalize [info script]]] scratch.tcl]

proc refused_violations {log} {
  set stream [open $log]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $stream]]
  close $stream
  set found {}
  foreach {match count} $counts {
    lappend found $count
  }
  return $found
}

proc refused_route {touched droute_args clock_leaf} {
  global refused_sessions refused_open
  set block [ord::get_db_block]
  set folder [file join $::env(OBJECTS_DIR) refused_route]
  file mkdir $folder
  set refused_sessions {}
  set refused_open {}

  set routed {}
  foreach name [dict keys $touched] {
    dict set routed $name 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set routed [$net getName] 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
      dict set held [$net getName] [eco_wire_steps [$net getWire]]
    }
  }

  set clean 0
  for {set attempt 1} {$attempt <= 4 && !$clean} {incr attempt} {
    # every routed net starts from its guides
    foreach name [dict keys $routed] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set stream [open $folder/nets.txt w]
    puts $stream [dict keys $routed]
    close $stream
    file delete -force $folder/wires.txt $folder/drc.rpt
    write_def $folder/patched.def
    write_guides $folder/patched.guide

    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)_route_$attempt.log
    puts "eco-refused: session $attempt routes [dict size $routed] nets, [dict size $held] held\
      ($log)"
    set start [clock seconds]
    set failed [catch {
      exec env REFUSED_ROUTE_DIR=$folder REFUSED_ROUTE_ARGS=$droute_args \
        {*}$::env(OPENROAD_CMD) -no_splash $::refused_scratch >& $log
    } message]
    set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

    set release {}
    set markers {}
    set pairs 0
    if {$failed} {
      set cells [eco_route_pins_without_access $log]
      if {[llength $cells] == 0} {
        error "eco-refused: scratch routing stopped ($log): $message"
      }
      foreach name $cells {
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [dict exists $held [$net getName]]} {
            if {[$net getSigType] eq "CLOCK"} {
              error "eco-refused: a pin of $name without access point lies on clock net [$net getName]"
            }
            lappend release [$net getName]
          }
        }
      }
    } else {
      set stream [open $folder/wires.txt]
      foreach line [split [read $stream] "\n"] {
        if {$line ne ""} {
          lassign $line name steps
          eco_wire_write $block [$block findNet $name] $steps
        }
      }
      close $stream
      set markers [eco_route_markers $folder/drc.rpt]
      set router_markers [llength $markers]
      if {[llength $markers] == 0} {
        drt::check_drc -output_file $folder/check_$attempt.rpt
        foreach marker [eco_route_markers $folder/check_$attempt.rpt] {
          foreach name [lindex $marker 0] {
            if {[dict exists $routed $name]} {
              lappend markers $marker
              break
            }
          }
        }
      }
      foreach marker $markers {
        set held_names {}
        foreach name [lindex $marker 0] {
          if {[dict exists $held $name]} {
            lappend held_names $name
          }
        }
        foreach name $held_names {
          if {[[$block findNet $name] getSigType] ne "CLOCK"} {
            lappend release $name
          }
        }
      }
      set refused_open $markers
      set clean [expr {[llength $release] == 0}]
      if {$clean && $router_markers > 0} {
        error "eco-refused: the router left $router_markers markers ($folder/drc.rpt) that no held net can clear"
      }
    }
    foreach name [lsort -unique $release] {
      dict set routed $name 1
      dict unset held $name
    }
    set iterations [refused_violations $log]
    lappend refused_sessions [list $attempt [dict size $routed] $minutes $iterations [llength $markers] \
      [llength [lsort -unique $release]]]
    puts "eco-refused: session $attempt took $minutes min, markers by iteration $iterations,\
      [llength $markers] markers on routed nets after it, [llength [lsort -unique $release]] held nets released"
  }
  if {!$clean} {
    error "eco-refused: held nets were still released after four sessions"
  }
  foreach marker $refused_open {
    puts "eco-refused: open marker on [lindex $marker 2] at [lindex $marker 1] between [lindex $marker 0]"
  }

  set moved 0
  dict for {name steps} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [eco_wire_steps [$net getWire]] ne $steps} {
      incr moved
      puts "eco-refused: held net $name changed"
    }
  }
  if {$moved > 0} {
    error "eco-refused: $moved held nets changed"
  }
  foreach name [dict keys $routed] {
    if {$name ne $clock_leaf && [[$block findNet $name] getSigType] eq "CLOCK"} {
      error "eco-refused: clock net $name was routed again"
    }
  }
  puts "eco-refused: [dict size $routed] nets routed, [dict size $held] held wires unchanged"
  return [dict keys $routed]
}
