set root [file dirname [file dirname [file normalize [info script]]]]
set misses 0

proc report {item figure target ok} {
  global misses
  if {$ok} {
    set verdict ok
  } else {
    set verdict MISS
    incr misses
  }
  puts [format "%-46s %-26s %-24s %s" $item $figure $target $verdict]
}

proc give_up {message} {
  puts "check_floorplan: cannot check: $message"
  exit 1
}

proc finish {} {
  global misses where
  if {$misses > 0} {
    puts "check_floorplan: $where misses $misses targets"
    exit 1
  }
  puts "check_floorplan: $where meets its floorplan targets"
  exit 0
}

proc config_value {name} {
  global config
  if {![dict exists $config $name]} {
    give_up "$name is not set in $::env(FLOORPLAN_CONFIG)"
  }
  return [dict get $config $name]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

if {![info exists ::env(FLOORPLAN_CONFIG)]} {
  give_up "FLOORPLAN_CONFIG is not set"
}
set netlist_only [expr {[info exists ::env(FLOORPLAN_NETLIST)] && $::env(FLOORPLAN_NETLIST) ne ""}]
if {!$netlist_only && ![info exists ::env(FLOORPLAN_ODB)]} {
  give_up "FLOORPLAN_ODB is not set"
}

# make variables of the configuration, with continued lines joined
if {[catch {open $::env(FLOORPLAN_CONFIG)} stream]} {
  give_up "no configuration $::env(FLOORPLAN_CONFIG)"
}
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set config [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
set design [config_value DESIGN_NAME]

# A netlist, linked over the LEF, serves the scan and Vt checks of the
# test cases, which have no layout.
if {$netlist_only} {
  foreach lef [expr {[info exists ::env(FLOORPLAN_LEFS)] ? $::env(FLOORPLAN_LEFS) : ""}] {
    if {[catch {read_lef $lef} message]} {
      give_up "LEF $lef: $message"
    }
  }
  if {[catch {read_verilog $::env(FLOORPLAN_NETLIST); link_design $design} message]} {
    give_up "netlist $::env(FLOORPLAN_NETLIST): $message"
  }
  set stage netlist
  set where "$design netlist"
} else {
  if {![file readable $::env(FLOORPLAN_ODB)]} {
    give_up "no database $::env(FLOORPLAN_ODB)"
  }
  read_db $::env(FLOORPLAN_ODB)
  set stage [file rootname [file tail $::env(FLOORPLAN_ODB)]]
  set variant [file tail [file dirname [file normalize $::env(FLOORPLAN_ODB)]]]
  set where "$design $variant $stage"
  puts "check_floorplan: $where from $::env(FLOORPLAN_ODB)"
}

# Chain records of each level, kept apart for each layout variant of the
# die; the die's check names its folder.
if {[info exists ::env(FLOORPLAN_RECORDS)] && $::env(FLOORPLAN_RECORDS) ne ""} {
  set record_folder [file normalize $::env(FLOORPLAN_RECORDS)]
} elseif {!$netlist_only} {
  set record_folder [file join $root build static $variant chains]
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] != $design} {
  give_up "the database holds [$block getName], the configuration $design"
}

# scan chains
# A chain runs from a scan_in bit through the SI pins of scan flops and the
# D pins of lockup latches to a scan_out bit, with buffers and inverters
# allowed between them. At the top it may pass through a partition, whose
# chain is taken from that level's own record.
set chain_limit 350
set spread_limit 10.0
set slvt_limit 25.0

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF} [master_name $inst]]
}

proc is_lockup {inst} {
  return [regexp {^DLL} [master_name $inst]]
}

proc is_register {inst} {
  return [regexp {^(SDF|ASYNC_DFF|DFF|DHL|DLL)} [master_name $inst]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [master_name $inst]]
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[is_lockup $inst] && $pin eq "D"} {
        lappend found [list lockup $iterm]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_repeater $inst]} {
        lappend queue {*}[outputs $inst]
      }
    }
  }
  return $found
}

# clock ports (or registers, for a divided clock) behind a clock pin
set clock_memo [dict create]
proc clock_sources {net} {
  global clock_memo
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[dict exists $clock_memo $key]} {
    return [dict get $clock_memo $key]
  }
  dict set clock_memo $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^ICG} [master_name $inst]]} {
      lappend found {*}[clock_sources [[$inst findITerm CLK] getNet]]
    } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[clock_sources [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set clock_memo $key $found
  return $found
}

proc clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return none
  }
  set sources [clock_sources [$clock getNet]]
  return [expr {[llength $sources] ? [join $sources +] : "none"}]
}

# A synchronizer's first stage carries the wrappers' name, or takes its D
# from a register of another clock.
proc first_stage {inst} {
  if {[string match *sync*stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[is_register $driver]} {
      return [expr {[clock_domain $driver] ne [clock_domain $inst]}]
    }
    if {![is_repeater $driver]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# chain records of the partitions, written by their own checks
set records [dict create]
proc partition_record {master} {
  global records record_folder stage
  if {[dict exists $records $master]} {
    return [dict get $records $master]
  }
  set record {}
  if {![info exists record_folder]} {
    dict set records $master $record
    return $record
  }
  set file [file join $record_folder $master.$stage.txt]
  if {![catch {open $file} stream]} {
    set text [read $stream]
    close $stream
    set record [dict create]
    foreach line [split $text "\n"] {
      if {[llength $line] == 0} {
        continue
      }
      set key [lindex $line 0]
      if {$key eq "chain"} {
        dict set record chains [lindex $line 1] [lrange $line 2 end]
      } else {
        dict set record $key [lrange $line 1 end]
      }
    }
    # a record from another run of the partition is stale
    lassign [dict get $record source] path time
    if {![file exists $path] || [file mtime $path] != $time} {
      set record [list stale $path]
    }
  }
  dict set records $master $record
  return $record
}

proc trace_chain {bterm} {
  set chain [dict create start [$bterm getName] end {} problem {} flops 0 lockups 0 \
    elements {} passes {}]
  set net [$bterm getNet]
  set visited [dict create]
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      dict set chain problem open
      return $chain
    }
    if {[llength $loads] > 1} {
      dict set chain problem "branches to [llength $loads]"
      return $chain
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      dict set chain end [$object getName]
      return $chain
    }
    set inst [$object getInst]
    if {[dict exists $visited [$inst getName]]} {
      dict set chain problem "loops at [$inst getName]"
      return $chain
    }
    dict set visited [$inst getName] 1
    if {$kind eq "block"} {
      set master [master_name $inst]
      set pin [[$object getMTerm] getName]
      set record [partition_record $master]
      if {[llength $record] == 0 || [dict exists $record stale]} {
        dict set chain problem "no current chain record of $master"
        return $chain
      }
      if {![dict exists $record chains $pin]} {
        dict set chain problem "$master has no chain from $pin"
        return $chain
      }
      lassign [dict get $record chains $pin] flops lockups end
      dict set chain flops [expr {[dict get $chain flops] + $flops}]
      dict set chain lockups [expr {[dict get $chain lockups] + $lockups}]
      dict lappend chain passes [$inst getName]
      set next [$inst findITerm $end]
      if {$next eq "NULL"} {
        dict set chain problem "$master has no pin $end"
        return $chain
      }
      set net [$next getNet]
      continue
    }
    dict lappend chain elements $inst
    dict incr chain [expr {$kind eq "flop" ? "flops" : "lockups"}]
    set net [lindex [outputs $inst] 0]
    if {$net eq ""} {
      dict set chain problem "ends at [$inst getName]"
      return $chain
    }
  }
}

set chains {}
set ports 0
set unstitched {}
set unlocked {}
set synchronizer_ends {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] == "INPUT" && [string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
foreach name [lsort -dictionary $scan_inputs] {
  set bterm [$block findBTerm $name]
  incr ports
  set chain [trace_chain $bterm]
  if {[dict get $chain problem] ne ""} {
    lappend unstitched "[dict get $chain start] ([dict get $chain problem])"
    continue
  }
  lappend chains $chain

  # domain changes and the flops that follow them
  set previous {}
  set last {}
  foreach inst [dict get $chain elements] {
    if {[is_lockup $inst]} {
      set previous {}
      continue
    }
    set domain [clock_domain $inst]
    if {$previous ne "" && $domain ne $previous} {
      lappend unlocked "[$inst getName] ($previous to $domain)"
      if {[first_stage $inst]} {
        lappend synchronizer_ends [$inst getName]
      }
    }
    set previous $domain
    set last $inst
  }
  if {$last ne "" && [first_stage $last]} {
    lappend synchronizer_ends [$last getName]
  }
}

proc spread {lengths} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  return [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0.0}]
}

report "scan chains stitched" "[llength $chains] of $ports" "all, at least 1" \
  [expr {$ports > 0 && [llength $unstitched] == 0}]
foreach item [lrange $unstitched 0 9] {
  puts "  not stitched: $item"
}
set own {}
foreach chain $chains {
  if {[llength [dict get $chain passes]] == 0} {
    lappend own [dict get $chain flops]
    puts [format "  %-14s %-15s %4d flops, %d lockups" [dict get $chain start] \
      [dict get $chain end] [dict get $chain flops] [dict get $chain lockups]]
  }
}
if {[llength $own] > 0} {
  set longest [tcl::mathfunc::max {*}$own]
  report "longest chain of $design" "$longest flops" "at most $chain_limit" \
    [expr {$longest <= $chain_limit}]
  report "chain spread of $design" [format "%.1f %% (%d to %d)" [spread $own] \
    [tcl::mathfunc::min {*}$own] $longest] "at most $spread_limit %" \
    [expr {[spread $own] <= $spread_limit}]
}
report "domain changes without lockup" [llength $unlocked] 0 [expr {[llength $unlocked] == 0}]
foreach item [lrange $unlocked 0 9] {
  puts "  no lockup: $item"
}
report "chains ending on a first stage" [llength $synchronizer_ends] 0 \
  [expr {[llength $synchronizer_ends] == 0}]
foreach item [lrange $synchronizer_ends 0 9] {
  puts "  first stage: $item"
}

# Vt mix over standard cells, taps and fill aside
set standard 0
set slvt 0
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master findMTerm scan_in\[0\]] ne "NULL"} {
      dict incr partitions [$master getName]
    }
    continue
  }
  if {[$master getType] == "CORE_SPACER" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr standard
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$standard > 0 ? 100.0 * $slvt / $standard : 0.0}]
report "SLVT cells of $design" [format "%.1f %% of %d" $share $standard] "at most $slvt_limit %" \
  [expr {$standard > 0 && $share <= $slvt_limit}]

# Chains through partitions are the die's. The partitions' cells count once
# for each copy.
if {[llength $own] < [llength $chains] || ([dict size $partitions] > 0 && !$netlist_only)} {
  set die_cells $standard
  set die_slvt $slvt
  set missing {}
  dict for {master copies} $partitions {
    set record [partition_record $master]
    if {[llength $record] == 0 || [dict exists $record stale]} {
      lappend missing $master
      continue
    }
    lassign [dict get $record cells] cells cells_slvt
    set die_cells [expr {$die_cells + $copies * $cells}]
    set die_slvt [expr {$die_slvt + $copies * $cells_slvt}]
  }
  if {[llength $missing] > 0} {
    report "die chains and SLVT" "no current record" "[join $missing ,] checked at $stage" 0
  } else {
    set lengths {}
    foreach chain $chains {
      lappend lengths [dict get $chain flops]
    }
    if {[llength $lengths] > 0} {
      set longest [tcl::mathfunc::max {*}$lengths]
      report "longest chain of the die" "$longest flops, [llength $lengths] chains" \
        "at most $chain_limit" [expr {$longest <= $chain_limit}]
      report "chain spread of the die" [format "%.1f %% (%d to %d)" [spread $lengths] \
        [tcl::mathfunc::min {*}$lengths] $longest] "at most $spread_limit %" \
        [expr {[spread $lengths] <= $spread_limit}]
    }
    set die_share [expr {$die_cells > 0 ? 100.0 * $die_slvt / $die_cells : 0.0}]
    report "SLVT cells of the die" [format "%.1f %% of %d" $die_share $die_cells] \
      "at most $slvt_limit %" [expr {$die_share <= $slvt_limit}]
  }
}

# this level's record for the top's die figures
if {!$netlist_only} {
  file mkdir $record_folder
  set stream [open [file join $record_folder $design.$stage.txt] w]
  puts $stream [list source [file normalize $::env(FLOORPLAN_ODB)] [file mtime $::env(FLOORPLAN_ODB)]]
  puts $stream [list cells $standard $slvt]
  foreach chain $chains {
    puts $stream [list chain [dict get $chain start] [dict get $chain flops] \
      [dict get $chain lockups] [dict get $chain end]]
  }
  close $stream
}

if {$netlist_only} {
  finish
}

# routing layers held by the locked limits
set limits_file [file join $root signoff $design.limits.toml]
if {[catch {open $limits_file} stream]} {
  give_up "no limits $limits_file"
}
set limits [read $stream]
close $stream
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  give_up "no \[routing\] layers in $limits_file"
}

# utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
report "placed instances" "$unplaced unplaced" "0 unplaced" [expr {$unplaced == 0}]

# Placement leaves room for the tree, hold buffers and repair, which add up
# to eight points. A database from the clock tree on must meet the target.
set utilization [expr {100.0 * $used_area / $core_area}]
if {[dict exists $config FLOORPLAN_UTILIZATION]} {
  set target [dict get $config FLOORPLAN_UTILIZATION]
  if {[regexp {^[23]_} [file tail $::env(FLOORPLAN_ODB)]]} {
    set low [expr {$target - 8}]
    set high $target
  } else {
    set low [expr {$target - 2}]
    set high [expr {$target + 2}]
  }
  report utilization [format "%.1f %%" $utilization] "$low to $high %" \
    [expr {$utilization >= $low && $utilization <= $high}]
} else {
  report utilization [format "%.1f %%" $utilization] "no target" 1
}

# layers
set max_layer [config_value MAX_ROUTING_LAYER]
report "MAX_ROUTING_LAYER" $max_layer "limits $top_layer" [expr {$max_layer == $top_layer}]
set signal_top [[$tech findLayer $top_layer] getRoutingLevel]
set supply_top [[$tech findLayer $top_supply_layer] getRoutingLevel]

set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_pin_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $signal_top} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report "signal pins above $top_layer" [llength $high_pins] 0 [expr {[llength $high_pins] == 0}]
set supply_layers [lsort [dict keys $supply_pin_layers]]
report "supply pin layers" [join $supply_layers ,] $top_supply_layer \
  [expr {$supply_layers == [list $top_supply_layer]}]

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $supply_top} {
        incr high_wires
      }
    }
  }
}
report "supply shapes above $top_supply_layer" $high_wires 0 [expr {$high_wires == 0}]

# macro orientation and pin edges
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distance [dict create \
      left [expr {[$pin xMin] - [$box xMin]}] \
      right [expr {[$box xMax] - [$pin xMax]}] \
      bottom [expr {[$pin yMin] - [$box yMin]}] \
      top [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict set edges $nearest 1
  }
  return [dict keys $edges]
}

set planned [config_value FLOORPLAN_MACROS]
foreach {pattern orientation} $planned {
  set found 0
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      incr found
      report "macro [$inst getName]" \
        "[$inst getOrient], pins [join [pin_edges $inst] ,]" $orientation \
        [expr {[$inst getOrient] == $orientation}]
    }
  }
  if {$found == 0} {
    report "macro $pattern" "not found" $orientation 0
  }
}
report macros [llength $macros] "[expr {[llength $planned] / 2}] planned" \
  [expr {[llength $macros] == [llength $planned] / 2}]

# channels
# A gap between two macros with no pins facing it is a plain channel. A gap
# between a macro side and the core side leaves rows too short for taps
# unless it is closed or at least 14 um wide.
set channel_limit [config_value FLOORPLAN_CHANNEL]

# The gap from a to b where b lies beyond a along the axis, with their spans
# overlapping and no macro between them. It is -1 for any other pair.
proc gap_beyond {a b axis} {
  global macros
  if {$axis == "x"} {
    set near xMax
    set far xMin
    set span_low yMin
    set span_high yMax
  } else {
    set near yMax
    set far yMin
    set span_low xMin
    set span_high xMax
  }
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  if {$a == $b || [$box_b $far] < [$box_a $near] ||
      [$box_a $span_low] >= [$box_b $span_high] || [$box_b $span_low] >= [$box_a $span_high]} {
    return -1
  }
  foreach c $macros {
    set box_c [$c getBBox]
    if {[$box_c $far] >= [$box_a $near] && [$box_c $near] <= [$box_b $far] &&
        [$box_c $span_low] < [$box_a $span_high] && [$box_a $span_low] < [$box_c $span_high]} {
      return -1
    }
  }
  return [microns [expr {[$box_b $far] - [$box_a $near]}]]
}

foreach a $macros {
  foreach b $macros {
    foreach {axis near far} {x right left y top bottom} {
      set gap [gap_beyond $a $b $axis]
      if {$gap < 0} {
        continue
      }
      set pair "[$a getName] | [$b getName]"
      if {$near in [pin_edges $a] || $far in [pin_edges $b]} {
        report "logic between $pair" [format "%.2f um" $gap] "pins face it" 1
      } else {
        report "channel $pair" [format "%.2f um" $gap] "at most $channel_limit um" \
          [expr {$gap <= $channel_limit}]
      }
    }
  }
  set box_a [$a getBBox]
  foreach side {left right} {
    if {$side in [pin_edges $a]} {
      continue
    }
    set clear 1
    foreach c $macros {
      set box_c [$c getBBox]
      if {$c != $a && [$box_c yMin] < [$box_a yMax] && [$box_a yMin] < [$box_c yMax] &&
          (($side == "left" && [$box_c xMax] <= [$box_a xMin]) ||
           ($side == "right" && [$box_c xMin] >= [$box_a xMax]))} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    if {$side == "left"} {
      set gap [microns [expr {[$box_a xMin] - [$core xMin]}]]
    } else {
      set gap [microns [expr {[$core xMax] - [$box_a xMax]}]]
    }
    report "core $side of [$a getName]" [format "%.2f um" $gap] "0 or at least 14 um" \
      [expr {$gap < 0.001 || $gap >= 14.0}]
  }
}

# pins by prefix
set die [$block getDieArea]
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set claimed [dict create]
foreach rule [config_value FLOORPLAN_PINS] {
  lassign [split $rule :] pattern edge
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] != "SIGNAL" || [dict exists $claimed $name] ||
        ![string match $pattern $name]} {
      continue
    }
    dict set claimed $name 1
    incr count
    set actual [pin_edge $bterm]
    if {$actual != $edge} {
      lappend wrong "$name ($actual)"
    }
  }
  set figure "$count pins, [llength $wrong] off"
  report "pins $pattern" $figure $edge [expr {$count > 0 && [llength $wrong] == 0}]
  if {[llength $wrong] > 0} {
    puts "  off their edge: [lrange $wrong 0 9]"
  }
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "SIGNAL" && ![dict exists $claimed [$bterm getName]]} {
    lappend unplanned [$bterm getName]
  }
}
report "pins with no planned edge" [llength $unplanned] 0 [expr {[llength $unplanned] == 0}]
if {[llength $unplanned] > 0} {
  puts "  unplanned: [lrange $unplanned 0 9]"
}

finish
