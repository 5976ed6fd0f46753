set root [file dirname [file dirname [file normalize [info script]]]]
set label [expr {[info exists ::env(SPARES_CONFIG)] ? $::env(SPARES_CONFIG) : "?"}]

proc give_up {message} {
  global label
  puts "FAIL spares $label: cannot check: $message"
  exit 1
}

foreach name {SPARES_ODB SPARES_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}

# make variables of the configuration and the files that it includes, with
# continued lines joined
set config [dict create]
proc read_config {path} {
  global config root
  if {[catch {open $path} stream]} {
    give_up "no configuration $path"
  }
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  foreach line [split $text "\n"] {
    set line [string map [list {$(NIO_ROOT)} $root] $line]
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      read_config $included
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*([:?]?)=\s*(.*?)\s*$} $line -> name kind value]} {
      if {$kind ne "?" || ![dict exists $config $name]} {
        dict set config $name $value
      }
    }
  }
}
read_config $::env(SPARES_CONFIG)

proc config_value {name} {
  global config
  if {![dict exists $config $name]} {
    give_up "$name is not set in $::env(SPARES_CONFIG)"
  }
  set value [dict get $config $name]
  if {[string first {$(} $value] >= 0} {
    give_up "$name = $value refers to make variables"
  }
  return $value
}

set design [config_value DESIGN_NAME]
set label $design

lassign [config_value SPARE_GRID] columns rows
if {![string is integer -strict $columns] || ![string is integer -strict $rows] ||
    [llength [config_value SPARE_GRID]] != 2} {
  give_up "SPARE_GRID is '[config_value SPARE_GRID]', not columns and rows"
}
set islands [expr {$columns * $rows}]
if {$columns <= 0 || $rows <= 0} {
  give_up "SPARE_GRID $columns x $rows gives no island"
}
set limit [config_value SPARE_DISTANCE]
if {![string is double -strict $limit] || $limit <= 0} {
  give_up "SPARE_DISTANCE is '$limit', not a distance in um"
}

set cells [dict create]
foreach entry [config_value SPARE_CELLS] {
  if {![regexp {^(\w+):(\S+)$} $entry -> kind cell] || $kind eq "tie"} {
    give_up "SPARE_CELLS entry '$entry' is not kind:cell"
  }
  dict set cells $kind $cell
}
if {[dict size $cells] == 0} {
  give_up "SPARE_CELLS is empty"
}
set tie_cell [config_value SPARE_TIE_CELL]
set free_kinds [config_value SPARE_FREE_KINDS]

# Spares used by a metal-only ECO, as its list gives them: instance, cell,
# lower-left corner in um and function, after a header line.
set eco_list [expr {[info exists ::env(SPARES_ECO_LIST)] ? $::env(SPARES_ECO_LIST) : ""}]
set listed [dict create]
set misses {}
if {$eco_list ne ""} {
  if {[catch {open $eco_list} stream]} {
    give_up "no ECO list $eco_list"
  }
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[lindex $lines 0] ne [join {instance cell x_um y_um function} "\t"]} {
    give_up "$eco_list does not begin with the header instance, cell, x_um, y_um, function"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields name cell x y function
    if {[llength $fields] != 5 || $name eq "" || $cell eq "" || $function eq "" ||
        ![string is double -strict $x] || ![string is double -strict $y]} {
      give_up "line $number of $eco_list is not instance, cell, x_um, y_um, function"
    }
    if {[dict exists $listed $name]} {
      lappend misses "$name is listed twice in $eco_list"
    }
    dict set listed $name [list $cell $x $y]
  }
}

if {![file readable $::env(SPARES_ODB)]} {
  give_up "no database $::env(SPARES_ODB)"
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  give_up "the database holds [$block getName], the configuration $design"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# spares, tie cells and registers
set spares [dict create]
set ties [dict create]
set registers {}
foreach kind [dict keys $cells] {
  dict set spares $kind {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match nio_spare_* $name]} {
    if {![[$inst getMaster] isBlock] &&
        [regexp {^(SDF|ASYNC_DFF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
    continue
  }
  if {![regexp {^nio_spare_(\d+)_(\d+)_(\w+)$} $name -> column row kind] ||
      ($kind ne "tie" && ![dict exists $cells $kind])} {
    lappend misses "$name is no spare of SPARE_CELLS"
    continue
  }
  if {$column >= $columns || $row >= $rows} {
    lappend misses "$name lies outside the grid of $columns x $rows"
    continue
  }
  if {$kind eq "tie"} {
    dict set ties ${column}_$row $inst
  } else {
    dict lappend spares $kind $inst
  }
}

proc check_supply {inst} {
  global misses
  set open {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [[$iterm getMTerm] getName]
    }
  }
  if {[llength $open] > 0} {
    lappend misses "[$inst getName] has no supply net on [join $open {, }]"
  }
}

# pins of a spare that have left its tie net: inputs on another net or
# none, and outputs that drive a net
proc used_pins {inst tie_net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[$mterm getIoType] eq "INPUT" && $net_name ne $tie_net} {
      lappend pins "[$mterm getName] on $net_name"
    } elseif {[$mterm getIoType] ne "INPUT" && $net ne "NULL"} {
      lappend pins "[$mterm getName] drives $net_name"
    }
  }
  return $pins
}

# A spare in the ECO's list must be there with its master at its place, and
# used: off its tie net with no input left open. It may be cleared of
# dont_touch.
proc check_used {inst kind tie_net} {
  global misses listed cells eco_list
  set name [$inst getName]
  lassign [dict get $listed $name] cell x y
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    lappend misses "$name is $master, $eco_list gives $cell"
  }
  if {$master ne [dict get $cells $kind]} {
    lappend misses "$name is $master, not [dict get $cells $kind]"
  }
  if {![$inst isPlaced]} {
    lappend misses "$name is not placed"
  }
  set box [$inst getBBox]
  set place_x [ord::dbu_to_microns [$box xMin]]
  set place_y [ord::dbu_to_microns [$box yMin]]
  if {abs($place_x - $x) > 0.0005 || abs($place_y - $y) > 0.0005} {
    lappend misses [format "%s is at (%.3f, %.3f), %s gives (%s, %s)" $name $place_x $place_y $eco_list $x $y]
  }
  set pins [used_pins $inst $tie_net]
  if {[llength $pins] == 0} {
    lappend misses "$name is listed in $eco_list but still on $tie_net"
  }
  foreach pin $pins {
    if {[string match "* on no net" $pin]} {
      lappend misses "$name/[lindex $pin 0] is open"
    }
  }
  check_supply $inst
}

# cell, place, dont_touch and pins of every spare
set wired 0
set used 0
foreach kind [dict keys $cells] {
  foreach inst [dict get $spares $kind] {
    set name [$inst getName]
    set island [regsub {^nio_spare_(\d+_\d+)_\w+$} $name {\1}]
    set tie_net nio_spare_${island}_low
    set before [llength $misses]
    if {[dict exists $listed $name]} {
      check_used $inst $kind $tie_net
      dict unset listed $name
      if {[llength $misses] == $before} {
        incr used
      }
      continue
    }
    if {$eco_list ne ""} {
      set pins [used_pins $inst $tie_net]
      if {[llength $pins] > 0} {
        lappend misses "$name is off $tie_net ([join $pins {, }]) but not in $eco_list"
        continue
      }
    }
    if {[[$inst getMaster] getName] ne [dict get $cells $kind]} {
      lappend misses "$name is [[$inst getMaster] getName], not [dict get $cells $kind]"
    }
    if {![$inst isPlaced]} {
      lappend misses "$name is not placed"
    }
    set free [expr {$kind in $free_kinds}]
    if {[$inst isDoNotTouch] == $free} {
      lappend misses "$name is [expr {$free ? "dont_touch" : "not dont_touch"}]"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {[$mterm getIoType] eq "INPUT" && $net_name ne $tie_net} {
        lappend misses "$name/[$mterm getName] is on $net_name, not $tie_net"
      } elseif {[$mterm getIoType] ne "INPUT" && $net ne "NULL"} {
        lappend misses "$name/[$mterm getName] drives $net_name"
      }
    }
    check_supply $inst
    if {[llength $misses] == $before} {
      incr wired
    }
  }
}

foreach name [dict keys $listed] {
  if {[$block findInst $name] eq "NULL"} {
    lappend misses "$name of $eco_list is not in $design"
  } else {
    lappend misses "$name of $eco_list is no spare of SPARE_CELLS"
  }
}

# Each island's tie net carries the tie cell's output and the inputs of the
# island's spares, and nothing else.
set tied 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set island ${column}_$row
    set tie_net nio_spare_${island}_low
    if {![dict exists $ties $island]} {
      lappend misses "island $island has no tie cell"
      continue
    }
    set tie [dict get $ties $island]
    set before [llength $misses]
    if {[[$tie getMaster] getName] ne $tie_cell} {
      lappend misses "[$tie getName] is [[$tie getMaster] getName], not $tie_cell"
    }
    if {![$tie isDoNotTouch]} {
      lappend misses "[$tie getName] is not dont_touch"
    }
    check_supply $tie
    set net [$block findNet $tie_net]
    if {$net eq "NULL"} {
      lappend misses "no net $tie_net"
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend misses "net $tie_net is not dont_touch"
    }
    set driven 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $tie && [$iterm isOutputSignal]} {
        incr driven
      } elseif {![string match nio_spare_${island}_* [$inst getName]] || $inst eq $tie} {
        lappend misses "$tie_net reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driven != 1} {
      lappend misses "$tie_net is not driven by [$tie getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend misses "$tie_net reaches the port [$bterm getName]"
    }
    if {[llength $misses] == $before} {
      incr tied
    }
  }
}

# nearest spare of each kind to every register, as Manhattan distance
# between centres
set spare_count 0
set worst [dict create]
foreach kind [dict keys $cells] {
  set places {}
  foreach inst [dict get $spares $kind] {
    lappend places [centre $inst]
  }
  incr spare_count [llength $places]
  set far [list -1 none]
  if {[llength $places] > 0} {
    foreach register $registers {
      lassign [centre $register] x y
      set nearest ""
      foreach place $places {
        lassign $place spare_x spare_y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $far 0]} {
        set far [list $nearest [$register getName]]
      }
    }
  }
  dict set worst $kind $far
}

# figures of each kind
set short {}
set beyond {}
set overall [list -1 none none]
puts [format "  %-7s %-22s %-8s %-14s %s" kind cell spares "worst distance" register]
foreach kind [dict keys $cells] {
  set count [llength [dict get $spares $kind]]
  lassign [dict get $worst $kind] distance register
  if {$count != $islands} {
    lappend short "$kind $count"
  }
  if {$count == 0 || [llength $registers] == 0} {
    set figure "none"
  } else {
    set figure [format "%.2f um" $distance]
    if {$distance > $limit} {
      lappend beyond $kind
    }
    if {$distance > [lindex $overall 0]} {
      set overall [list $distance $kind $register]
    }
  }
  puts [format "  %-7s %-22s %-8s %-14s %s" $kind [dict get $cells $kind] "$count/$islands" $figure $register]
}
if {[llength $registers] == 0} {
  lappend misses "no register in $design"
}
foreach kind $short {
  lappend misses "spares of [lindex $kind 0]: [lindex $kind 1], not $islands"
}
foreach kind $beyond {
  lassign [dict get $worst $kind] distance register
  lappend misses [format "%s %.2f um from the nearest %s, beyond %s um" $register $distance $kind $limit]
}

set misses [lsort -dictionary $misses]
set verdict [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
lassign $overall distance kind register
if {$distance < 0} {
  set reach "no distance measured, limit $limit um"
} else {
  set reach [format "worst distance %.2f um (%s from %s) %s the limit of %s um" $distance $kind $register \
    [expr {[llength $beyond] ? "beyond" : "within"}] $limit]
}
set counts [expr {[llength $short] == 0 ? "$islands of each of [dict size $cells] kinds" \
  : "[llength $short] kinds short of $islands"}]
set source [file normalize $::env(SPARES_ODB)]
set stage "[file tail [file dirname $source]]/[file rootname [file tail $source]]"
set wiring [format "%d of %d spares" $wired $spare_count]
if {$eco_list ne ""} {
  append wiring [format " (%d used as %s lists)" $used [file tail $eco_list]]
}
puts [format "%s spares %s at %s: %d islands (%d x %d), %s, %s and %d of %d tie cells wired, %d registers, %s, %d misses" \
  $verdict $design $stage $islands $columns $rows $counts \
  $wiring $tied $islands [llength $registers] $reach [llength $misses]]
foreach item [lrange $misses 0 19] {
  puts "  miss: $item"
}
if {[llength $misses] > 20} {
  puts "  miss: [expr {[llength $misses] - 20}] more"
}
exit [expr {[llength $misses] > 0}]
