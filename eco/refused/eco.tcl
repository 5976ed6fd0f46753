# Release 1.2 on the top's final layout of release 1.1: the refused-access
# flag ERRORS[4], the reset term of the ERROR response's first flop and
# revision 0x03, made of spare cells and metal only. Every object is found
# by query. No cell is added, removed, moved or resized, and only the nets
# whose pins change are routed again, with every other wire held.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(REFUSED_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "eco-refused: FAIL $message"
  exit 1
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return $found
}

proc only_flop {pattern what} {
  set found {}
  foreach {index inst} [insts_matching $pattern] {
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] flops for $what"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# register file
set error_flops {}
foreach {index inst} [insts_matching {^u_regs\.errors\\?\[(\d+)\\?\]}] {
  dict set error_flops $index $inst
}
if {[dict size $error_flops] != 4} {
  fail "[dict size $error_flops] error flops, not 4"
}
set error_first [only_flop {^u_regs\.error_first()\$} "the response's first flop"]
set data_valid [only_flop {^u_regs\.data_valid()\$} "the data-phase valid flop"]
set data_write [only_flop {^u_regs\.data_write()\$} "the data-phase write flop"]
set index_flops {}
foreach {index inst} [insts_matching {^u_regs\.data_index\\?\[(\d+)\\?\]}] {
  dict set index_flops $index $inst
}
if {[dict size $index_flops] != 6} {
  fail "[dict size $index_flops] data-phase index flops, not 6"
}
set reset_flop [only_flop {^u_ahb_rst_sync\.stage2()\$} "the AHB reset synchronizer's last stage"]

set anchor_x 0
set anchor_y 0
foreach inst [dict values $error_flops] {
  lassign [centre $inst] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / 4}]
set anchor_y [expr {$anchor_y / 4}]

# The scan flops have QN only, so the index, valid, write and reset nets
# below are inverted.
set signals [dict create]
dict set signals in_reset [pin_net $reset_flop QN]
dict set signals refused_old [pin_net $error_first D]
dict set signals valid_n [pin_net $data_valid QN]
dict set signals write_n [pin_net $data_write QN]
dict for {index inst} $index_flops {
  dict set signals index${index}_n [pin_net $inst QN]
}

# the write data bit behind the port's buffers, taken where it is nearest
proc buffer_output {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set port [$block findBTerm {ahb_hwdata[4]}]
if {$port eq "NULL"} {
  fail "no port ahb_hwdata\[4\]"
}
set tree [list [$port getNet]]
set best ""
for {set position 0} {$position < [llength $tree]} {incr position} {
  set net [lindex $tree $position]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
    set next [buffer_output $inst]
    if {$next ne "NULL" && $next ni $tree} {
      lappend tree $next
    }
  }
}
dict set signals write_data4 [lindex $best 1]

# the read data bit's last gate, behind the port's buffers
set port [$block findBTerm {ahb_hrdata[4]}]
if {$port eq "NULL"} {
  fail "no port ahb_hrdata\[4\]"
}
set net [$port getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    fail "no driver of [$net getName] on the path of ahb_hrdata\[4\]"
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set net [pin_net $driver A]
}
set read_gate $driver
set read_net $net

# spare cells that are still free: every input on the island's tie net and
# the output open
set spares {}
foreach {name inst} [insts_matching {^(nio_spare_\d+_\d+)_\w+$}] {
  set kind [string range [$inst getName] [string length $name]+1 end]
  set tie [$block findNet ${name}_low]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lassign [centre $inst] x y
    lappend spares [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $kind $inst]
  }
}
set spares [lsort -integer -index 0 $spares]
puts "eco-refused: [llength $spares] free spare cells"

# the flag register on the nearest spare scan flop
set flag ""
foreach spare $spares {
  if {[lindex $spare 1] eq "sdff"} {
    set flag [lindex $spare 2]
    break
  }
}
if {$flag eq ""} {
  fail "no free spare scan flop"
}

# a link of the scan chain between two error flops
set link ""
foreach from [lsort -dictionary [dict keys $error_flops]] {
  set output [pin_net [dict get $error_flops $from] QN]
  foreach to [lsort -dictionary [dict keys $error_flops]] {
    if {[pin_net [dict get $error_flops $to] SI] eq $output} {
      set link [list [dict get $error_flops $from] [dict get $error_flops $to]]
      break
    }
  }
  if {$link ne ""} {
    break
  }
}
if {$link eq ""} {
  fail "no scan link between two error flops"
}
lassign $link chain_from chain_to

# Gates by function, each with the spare kinds that make it and their pin
# order. A spare of another kind costs SUBSTITUTE_DISTANCE more, so that an
# island's own kind is used first.
set realizations {
  inv   {inv {A} nand2 {A A} nor2 {A A} aoi21 {A1 A2 B} oai21 {A1 A2 B}}
  nand2 {nand2 {A B} oai21 {A1 A2 B}}
  nor2  {nor2 {A B} aoi21 {A1 A2 B}}
  oai21 {oai21 {A1 A2 B}}
  ao22  {ao22 {A1 A2 B1 B2}}
  or2   {ao22 {A1 A2 B1 B2}}
}
# inputs of a substituted kind, by the function's inputs
set fanin {
  inv,inv {0} inv,nand2 {0 0} inv,nor2 {0 0} inv,aoi21 {0 0 0} inv,oai21 {0 0 0}
  nand2,nand2 {0 1} nand2,oai21 {0 0 1}
  nor2,nor2 {0 1} nor2,aoi21 {0 0 1}
  oai21,oai21 {0 1 2}
  ao22,ao22 {0 1 2 3}
  or2,ao22 {0 0 1 1}
}

# Next state of the flag: set by a refused address phase once the reset has
# released, kept unless cleared by a write of one to ERRORS[4] or by the
# reset without a write, as bits 0 to 3. Each group goes whole to the
# free island nearest the cells that it connects to, so that only a few
# nets run between islands.
set groups {
  response {
    in_reset_n   inv   {in_reset}
    refused_n    nand2 {refused_old in_reset_n}
    refused      inv   {refused_n}
    write_enable nor2  {valid_n write_n}
    write_n_all  inv   {write_enable}
    drop         ao22  {write_enable clear write_n_all in_reset}
  }
  decode {
    index_54     nand2 {index5_n index4_n}
    index_32     nand2 {index3_n index2_n}
    index_upper  nor2  {index_54 index_32}
    index_lower  nor2  {index1_n index0_n}
  }
  flag {
    errors_n     nand2 {index_upper index_lower}
    write_data4_n inv  {write_data4}
    clear        nor2  {errors_n write_data4_n}
    flag_next    oai21 {flag_n drop refused_n}
    read_flag    nor2  {errors_n flag_n}
    read_data4   or2   {read_flag read_old}
  }
}

# free cells by island, with the island's place
set islands {}
foreach spare $spares {
  lassign $spare distance kind inst
  regexp {^(nio_spare_\d+_\d+)_} [$inst getName] -> island
  dict set islands $island cells $kind $inst
  dict set islands $island place [centre $inst]
}

# where each existing net of the change has its pins, and where the read
# gate, the flag register and the response's first flop stand
set places {}
dict for {signal net} $signals {
  foreach iterm [$net getITerms] {
    dict lappend places $signal [centre [$iterm getInst]]
  }
}
foreach iterm [$read_net getITerms] {
  dict lappend places read_data4 [centre [$iterm getInst]]
}
dict lappend places read_old [centre $read_gate]
dict lappend places flag_n [centre $flag]
dict lappend places refused [centre $error_first]

# the gates of a group on the cells of one island, with the fewest cells of
# another kind than the gate's own; an empty list if the island can't
proc match_group {gates cells} {
  global realizations
  if {[llength $gates] == 0} {
    return [list 0 {}]
  }
  set rest [lrange $gates 3 end]
  lassign [lrange $gates 0 2] output function inputs
  set kinds [dict get $realizations $function]
  set best {}
  dict for {kind pins} $kinds {
    if {![dict exists $cells $kind]} {
      continue
    }
    set found [match_group $rest [dict remove $cells $kind]]
    if {$found eq {}} {
      continue
    }
    lassign $found cost choices
    if {$kind ne [lindex $kinds 0]} {
      incr cost
    }
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost [linsert $choices 0 $kind]]
    }
  }
  return $best
}

set used {}
set plan {}
set gate_island {}
dict for {group gates} $groups {
  set points {}
  foreach {output function inputs} $gates {
    foreach signal [concat $output $inputs] {
      if {[dict exists $places $signal]} {
        lappend points {*}[dict get $places $signal]
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set group_x [expr {$sum_x / max(1, [llength $points])}]
  set group_y [expr {$sum_y / max(1, [llength $points])}]
  set island_order {}
  dict for {island info} $islands {
    lassign [dict get $info place] x y
    lappend island_order [list $island [expr {abs($x - $group_x) + abs($y - $group_y)}]]
  }
  set island_order [lsort -integer -index 1 $island_order]
  set placed 0
  foreach entry $island_order {
    set island [lindex $entry 0]
    set cells [dict get $islands $island cells]
    dict for {kind inst} $cells {
      if {[dict exists $used [$inst getName]]} {
        set cells [dict remove $cells $kind]
      }
    }
    set found [match_group $gates $cells]
    if {$found eq {}} {
      continue
    }
    foreach {output function inputs} $gates kind [lindex $found 1] {
      set inst [dict get $cells $kind]
      dict set used [$inst getName] 1
      dict set gate_island $output $island
      set connections {}
      foreach pin [dict get $realizations $function $kind] position [dict get $fanin $function,$kind] {
        lappend connections $pin [lindex $inputs $position]
      }
      lappend plan $output $function $kind $inst $connections
    }
    puts "eco-refused: $group on island $island"
    set placed 1
    break
  }
  if {!$placed} {
    fail "no island can make the group $group"
  }
}

# dont_touch is lifted from what changes and set again afterwards
set untouchable {}
proc lift {object} {
  global untouchable
  if {[$object isDoNotTouch]} {
    lappend untouchable $object
    $object setDoNotTouch 0
  }
}
foreach {output function kind inst connections} $plan {
  lift $inst
}
foreach object [list $flag $error_first $chain_to $read_gate] {
  lift $object
}

# the pin count of every net, to find the ones that change
set net_pins {}
set old_layers {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [list [$net getITermCount] [$net getBTermCount]]
}

global_route -start_incremental

proc net_for {signal} {
  global signals block
  if {![dict exists $signals $signal]} {
    set net [odb::dbNet_create $block eco_refused_$signal]
    if {$net eq "NULL"} {
      fail "cannot create net eco_refused_$signal"
    }
    $net setSigType SIGNAL
    dict set signals $signal $net
  }
  return [dict get $signals $signal]
}

proc reconnect {inst pin signal} {
  set iterm [$inst findITerm $pin]
  set net [net_for $signal]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift $old
    $iterm disconnect
  }
  lift $net
  $iterm connect $net
}

# the read gate drives the flag's OR gate, which takes over its net
set read_old [odb::dbNet_create $block eco_refused_read_old]
$read_old setSigType SIGNAL
dict set signals read_old $read_old
dict set signals read_data4 $read_net
lift $read_net
[$read_gate findITerm Y] disconnect
[$read_gate findITerm Y] connect $read_old

# the response's first flop takes the reset term
reconnect $error_first D refused

# flag register, stitched into the chain between two error flops
set chain_in [pin_net $chain_from QN]
dict set signals chain_in $chain_in
dict set signals scan_enable [pin_net $chain_to SE]
dict set signals flag_clock [pin_net $chain_to CLK]
reconnect $flag CLK flag_clock
reconnect $flag SI chain_in
reconnect $flag SE scan_enable
reconnect $flag D flag_next
reconnect $flag QN flag_n
reconnect $chain_to SI flag_n

foreach {output function kind inst connections} $plan {
  foreach {pin signal} $connections {
    reconnect $inst $pin $signal
  }
  reconnect $inst Y $output
}

# revision bit 0 to the tie-high of bit 1
set revision {}
foreach {index inst} [insts_matching {^u_regs\.u_revision\.gen_bit\\?\[(\d+)\\?\]\.}] {
  dict set revision $index $inst
}
if {![dict exists $revision 0] || ![dict exists $revision 1]} {
  fail "no tie cells of revision bits 0 and 1"
}
set low [dict get $revision 0]
set high [dict get $revision 1]
if {![string match TIELO* [[$low getMaster] getName]] || ![string match TIEHI* [[$high getMaster] getName]]} {
  fail "revision bits 0 and 1 are not tied low and high ([[$low getMaster] getName], [[$high getMaster] getName])"
}
set low_net [pin_net $low L]
set high_net [pin_net $high H]
set revision_loads {}
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend revision_loads $iterm
  }
}
lift $low_net
lift $high_net
foreach iterm $revision_loads {
  lift [$iterm getInst]
  $iterm disconnect
  $iterm connect $high_net
}

# A net of the change that runs more than 90 um gets a spare buffer from
# the island nearest its driver: x1 spare gates driving 116 um between
# islands broke the slow corner's slew limit by up to 41 ps (run
# refused-proof-1), and the read gate driving 146 um by 211 ps (run
# refused-proof-2).
set buffer_distance [expr {90 * $dbu}]
set buffers {}
set long_nets {}
foreach {output function kind inst connections} $plan {
  lappend long_nets $output
}
lappend long_nets read_old flag_n
foreach signal $long_nets {
  set net [dict get $signals $signal]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [centre [$driver getInst]] x y
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $buffer_distance} {
        set far 1
      }
    }
  }
  if {!$far} {
    continue
  }
  set buffer ""
  set nearest ""
  dict for {island info} $islands {
    foreach kind {buf4 buf2} {
      if {![dict exists $info cells $kind]} {
        continue
      }
      set candidate [dict get $info cells $kind]
      if {[dict exists $used [$candidate getName]]} {
        continue
      }
      lassign [centre $candidate] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set buffer $candidate
      }
      break
    }
  }
  if {$buffer eq ""} {
    fail "no spare buffer left for $signal"
  }
  dict set used [$buffer getName] 1
  lift $buffer
  set driver_inst [$driver getInst]
  set driver_pin [[$driver getMTerm] getName]
  lift $driver_inst
  reconnect $driver_inst $driver_pin ${signal}_local
  reconnect $buffer A ${signal}_local
  reconnect $buffer Y $signal
  lappend buffers $buffer $signal
}

# the nets whose pins changed lose their wires
set changed {}
set layers_before {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $net_pins $name]
      || [dict get $net_pins $name] ne [list [$net getITermCount] [$net getBTermCount]]} {
    dict set changed $name $net
  }
}
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        if {[$box getTechVia] ne "NULL"} {
          set via [$box getTechVia]
        } else {
          set via [$box getVia]
        }
        foreach via_box [$via getBoxes] {
          dict set layers [[$via_box getTechLayer] getName] 1
        }
      } else {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}
dict for {name net} $changed {
  foreach layer [wire_layers $net] {
    dict set layers_before $layer 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco-refused: [expr {[llength $plan] / 5}] spare gates, [expr {[llength $buffers] / 2}] spare buffers and the flag flop used, [dict size $changed] nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_refused.rpt

foreach object $untouchable {
  $object setDoNotTouch 1
}

# the changed nets alone, every other wire held (eco/refused/route.tcl)
set droute_args {}
append_env_var droute_args dbProcessNode -db_process_node 1
append_env_var droute_args OR_SEED -or_seed 1
append_env_var droute_args OR_K -or_k 1
append_env_var droute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var droute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var droute_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
source [file join [file dirname [file normalize [info script]]] route.tcl]
set clock_leaf [[dict get $signals flag_clock] getName]
set routed [refused_route $changed $droute_args $clock_leaf]
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/refused_antennas.log

# record
set layers_after {}
foreach name $routed {
  foreach layer [wire_layers [$block findNet $name]] {
    dict set layers_after $layer 1
  }
}
set record [open $::env(RESULTS_DIR)/eco_refused.txt w]
puts $record "base\t$::env(REFUSED_BASE)/6_final.odb"
puts $record "nets_changed\t[dict size $changed]\t[lsort -dictionary [dict keys $changed]]"
puts $record "nets_routed\t[llength $routed]\t[lsort -dictionary $routed]"
puts $record "layers_before\t[lsort -dictionary [dict keys $layers_before]]"
puts $record "layers_after\t[lsort -dictionary [dict keys $layers_after]]"
puts $record "scan_link\t[$chain_from getName]\t[$flag getName]\t[$chain_to getName]"
puts $record "clock_leaf\t$clock_leaf"
foreach session $refused_sessions {
  puts $record "session\t[join $session "\t"]"
}
foreach marker $refused_open {
  puts $record "open_marker\t[lindex $marker 2]\t[lindex $marker 1]\t[lindex $marker 0]"
}
puts $record "read_gate\t[$read_gate getName]"
close $record

set list [open $::env(RESULTS_DIR)/eco_spares.tsv w]
puts $list [join {instance cell x_um y_um function} "\t"]
set rows {}
set box [$flag getBBox]
lappend rows [list [$flag getName] [[$flag getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
  "ERRORS\[4\] flag register, scan between [$chain_from getName] and [$chain_to getName]"]
foreach {output function kind inst connections} $plan {
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    "$output ($function)"]
}
foreach {inst output} $buffers {
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    "$output (buffer)"]
}
foreach row [lsort -dictionary -index 0 $rows] {
  puts $list [join $row "\t"]
}
close $list
foreach row [lsort -dictionary -index 0 $rows] {
  puts "eco-refused: used [join $row {, }]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
