# Detailed routing of an ECO round's changed nets. The router cannot be told
# to route some nets alone: on a layout read with wires, its first iteration
# visits every tile and takes as long as a full pass. So the block is routed
# in a scratch session (this file run alone, with ECO_ROUTE_DIR set) in which
# every net that keeps its wires is made special, its shapes copied to special
# wires, so that the router sees them as fixed shapes and routes only the
# rest. The wires of the routed nets are then copied back into the ECO's own
# session. The scratch session reads a DEF of the patched layout: read from
# the .odb, the router crashed as it wrote its access points back
# (dbITerm::setAccessPoint, round 1 of the I/O partition).

set ::eco_route_script [file normalize [info script]]

# a wire as a list of encoder steps, with cells, pins, layers and vias by name
proc eco_wire_steps {wire} {
  # the decoder gives no patch offsets here, so they are read from the raw
  # opcodes, where a patch (14) is followed by three operands
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {[$wire getOpcode $index] == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                       [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      2 {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                         [$decoder getWireType]]
      }
      3 {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                         [$decoder getWireType]]
      }
      4 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
    }
  }
  return $steps
}

proc eco_wire_write {block net steps} {
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    set args [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $args layer type
        set next [lindex $steps [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          set rule [[$block findNonDefaultRule [lindex $next 1]] getLayerRule [$tech findLayer $layer]]
          $encoder newPath [$tech findLayer $layer] $type $rule
          incr index
        } else {
          $encoder newPath [$tech findLayer $layer] $type
        }
      }
      junction {
        lassign $args id type
        $encoder newPath [dict get $ids $id] $type
      }
      short {
        lassign $args id layer type
        $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
      }
      virtual {
        lassign $args id layer type
        $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
      }
      point {
        dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]]
      }
      via {
        set via [$block findVia [lindex $args 1]]
        if {$via eq "NULL"} {
          error "eco: via [lindex $args 1] of [$net getName] is not in the layout"
        }
        dict set ids [lindex $args 0] [$encoder addVia $via]
      }
      techvia {
        dict set ids [lindex $args 0] [$encoder addTechVia [$tech findVia [lindex $args 1]]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      default {
        error "eco: no encoder step for $step in [$net getName]"
      }
    }
  }
  $encoder end
}

# the cells named by DRT-1231 in a scratch session's log
proc eco_route_pins_without_access {log} {
  set stream [open $log]
  set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set cells {}
  foreach {match pin} $pins {
    lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  return [lsort -unique $cells]
}

# the nets and boxes of the markers in a router report
proc eco_route_markers {report} {
  set markers {}
  if {![file readable $report]} {
    return $markers
  }
  set stream [open $report]
  set nets {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $nets [list $x0 $y0 $x1 $y1] $layer]
    }
  }
  close $stream
  return $markers
}

# Routes the nets of the dict touched (name to dbNet), whose wires are gone,
# and every other signal net without wires, in a scratch session with every
# other wire held. Markers left there release the held nets that they name,
# as do markers of the router's own check on the copied-back wires that pair
# a routed net with a held one, and a pin without access point (DRT-1231)
# releases the nets of its cell, for another scratch session, three in all.
# What is still open then stops the ECO.
proc eco_route {touched droute_args} {
  set block [ord::get_db_block]
  set folder [file join $::env(OBJECTS_DIR) eco_route]
  file mkdir $folder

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

  # held wires, to compare afterwards
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
      dict set held [$net getName] [eco_wire_steps [$net getWire]]
    }
  }

  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set stream [open $folder/nets.txt w]
    puts $stream [dict keys $routed]
    close $stream
    file delete -force $folder/wires.txt $folder/drc.rpt
    write_def $folder/patched.def
    write_guides $folder/patched.guide
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)_route_$attempt.log
    puts "eco: routing [dict size $routed] nets, [expr {[dict size $held]}] held (scratch session $attempt, $log)"
    # The first two sessions stop after eight iterations: in round 1 of the
    # I/O partition one short with a held net stood from the sixth iteration
    # on, and each further iteration took one to three minutes.
    set scratch_args $droute_args
    set index [lsearch -exact $scratch_args -droute_end_iter]
    if {$index >= 0} {
      set scratch_args [lreplace $scratch_args $index [expr {$index + 1}]]
    }
    if {$attempt < 3} {
      lappend scratch_args -droute_end_iter 8
    }
    set start [clock seconds]
    set failed [catch {
      exec env ECO_ROUTE_SCRATCH=1 ECO_ROUTE_DIR=$folder ECO_ROUTE_ARGS=$scratch_args \
        {*}$::env(OPENROAD_CMD) -no_splash $::eco_route_script >& $log
    } message]
    puts "eco: scratch session $attempt took [expr {[clock seconds] - $start}] s"

    set release {}
    if {$failed} {
      set cells [eco_route_pins_without_access $log]
      if {[llength $cells] == 0} {
        error "eco: scratch routing stopped ($log): $message"
      }
      foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: no cell $name"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
            }
            lappend release [$net getName]
          }
        }
        puts "eco: a pin of $name had no access point; its nets are routed again"
      }
    } else {
      set stream [open $folder/wires.txt]
      set count 0
      foreach line [split [read $stream] "\n"] {
        if {$line eq ""} {
          continue
        }
        lassign $line name steps
        eco_wire_write $block [$block findNet $name] $steps
        incr count
      }
      close $stream
      set markers [eco_route_markers $folder/drc.rpt]
      puts "eco: $count wires copied back, [llength $markers] markers"
      foreach marker $markers {
        foreach name [lindex $marker 0] {
          if {[dict exists $held $name]} {
            lappend release $name
          }
        }
      }
      # The router checks no corner or end-of-line spacing against special
      # wires, so a clean scratch session can still leave such markers
      # between a routed and a held net. The router's own check on the
      # copied-back wires finds most of them, and their held nets are
      # released.
      if {[llength $markers] == 0} {
        set start [clock seconds]
        drt::check_drc -output_file $folder/check_$attempt.rpt
        set pairs 0
        foreach marker [eco_route_markers $folder/check_$attempt.rpt] {
          set names_routed 0
          set names_held {}
          foreach name [lindex $marker 0] {
            if {[dict exists $routed $name]} {
              incr names_routed
            } elseif {[dict exists $held $name]} {
              lappend names_held $name
            }
          }
          if {$names_routed > 0 && [llength $names_held] > 0} {
            incr pairs
            lappend release {*}$names_held
          }
        }
        puts "eco: whole-block check took [expr {[clock seconds] - $start}] s,\
          $pairs markers between routed and held nets"
        if {$pairs == 0} {
          break
        }
      }
    }
    foreach name [lsort -unique $release] {
      dict set routed $name 1
      dict unset held $name
    }
    puts "eco: [llength [lsort -unique $release]] held nets released"
    if {$attempt == 3} {
      error "eco: the changed nets did not route clean in three scratch sessions\
        (without ECO_ROUTE_HELD_WIRES the whole block is routed)"
    }
  }
  file copy -force $folder/drc.rpt $::env(REPORTS_DIR)/5_route_drc_eco.rpt

  set moved 0
  dict for {name steps} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [eco_wire_steps [$net getWire]] ne $steps} {
      incr moved
      puts "eco: held net $name changed"
    }
  }
  if {$moved > 0} {
    error "eco: $moved held nets changed"
  }
  puts "eco: [dict size $routed] nets routed again, [dict size $held] held wires unchanged"
  return [dict keys $routed]
}

# The whole block in this session, the default.
# A pin without an access point (DRT-1231) stops the router, and routing
# again in the same session left 216 markers that no later iteration removed
# (round 1 of the I/O partition in run trial-2). So the session stops, its
# cells are added to ECO_CLEAR_FILE, and the Makefile runs the round again,
# in which the nets of every listed cell lose their wires before the first
# route (ecofix-1: 1 marker left, cleaned by the round's last iterations).
proc eco_route_whole_block {droute_args} {
  set block [ord::get_db_block]
  puts "eco: the whole block is routed"
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set clear_file $::env(RESULTS_DIR)/5_2_eco_clear.txt
  if {[info exists ::env(ECO_CLEAR_FILE)]} {
    set clear_file $::env(ECO_CLEAR_FILE)
  }
  set cleared {}
  if {[file readable $clear_file] && ![info exists ::eco_cells_cleared]} {
    set stream [open $clear_file]
    set cleared [split [string trim [read $stream]] "\n"]
    close $stream
    set ::eco_cells_cleared 1
    foreach name $cleared {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: the nets of $name are routed again, since a pin of it had no access point"
    }
  }
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 {*}$droute_args} \
          message]} {
    return
  }
  set fresh {}
  if {[file readable $log]} {
    foreach name [eco_route_pins_without_access $log] {
      if {$name ni $cleared} {
        lappend fresh $name
      }
    }
  }
  if {[llength $fresh] == 0} {
    error "eco: detailed routing stopped: $message"
  }
  set stream [open $clear_file a]
  foreach name $fresh {
    puts $stream $name
  }
  close $stream
  error "eco: pins without access point in [join $fresh {, }]; the round runs again with their nets cleared"
}

# scratch session: hold every wired net that is not listed, route the rest
if {[info exists ::env(ECO_ROUTE_DIR)] && [info exists ::env(ECO_ROUTE_SCRATCH)]} {
  set folder $::env(ECO_ROUTE_DIR)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $folder/patched.def
  read_guides $folder/patched.guide
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set block [ord::get_db_block]
  set stream [open $folder/nets.txt]
  set routed {}
  foreach name [read $stream] {
    dict set routed $name 1
  }
  close $stream

  # held nets as special wires
  set held 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          if {[$box getTechVia] ne "NULL"} {
            odb::dbSBox_create $swire [$box getTechVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$box getVia] $x $y NONE
          }
        } else {
          set x0 [$box xMin]
          set y0 [$box yMin]
          set x1 [$box xMax]
          set y1 [$box yMax]
          if {$x1 - $x0 >= $y1 - $y0} {
            odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 STRIPE $odb::dbSBox_HORIZONTAL
          } else {
            odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 STRIPE $odb::dbSBox_VERTICAL
          }
        }
      }
    }
    $net clearGuides
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held, [dict size $routed] nets routed"

  detailed_route -output_drc $folder/drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)

  set stream [open $folder/wires.txt w]
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      puts $stream [list $name [eco_wire_steps [$net getWire]]]
    }
  }
  close $stream
}
