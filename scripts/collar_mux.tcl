interp recursionlimit {} 20000

set source [expr {[info exists ::env(COLLAR_ODB)] ? $::env(COLLAR_ODB) : ""}]
set netlist [expr {[info exists ::env(COLLAR_NETLIST)] ? $::env(COLLAR_NETLIST) : ""}]
set label [file tail [expr {$netlist ne "" ? $netlist : $source}]]

proc give_up {message} {
  global label
  puts "FAIL collar muxes $label: cannot check: $message"
  exit 1
}

# a database, or a netlist linked over the platform's LEF
if {$netlist ne ""} {
  foreach name {COLLAR_LEFS COLLAR_TOP} {
    if {![info exists ::env($name)]} {
      give_up "$name is not set"
    }
  }
  foreach lef $::env(COLLAR_LEFS) {
    if {[catch {read_lef $lef} message]} {
      give_up "LEF $lef: $message"
    }
  }
  if {[catch {read_verilog $netlist; link_design $::env(COLLAR_TOP)} message]} {
    give_up "netlist $netlist: $message"
  }
} elseif {$source ne ""} {
  if {![file readable $source]} {
    give_up "no database $source"
  }
  read_db $source
} else {
  give_up "neither COLLAR_ODB nor COLLAR_NETLIST is set"
}
set block [ord::get_db_block]
set label [$block getName]
if {$netlist eq ""} {
  append label " [file tail [file dirname [file normalize $source]]]"
}

# The MBIST engine's registers are found by this instance prefix. Of those,
# the ones that reach every input of a macro are its collar selects.
set engine [expr {[info exists ::env(COLLAR_ENGINE)] ? $::env(COLLAR_ENGINE) : "u_march.*"}]
set test_ports {test_mode scan_en}
set limit 1

proc is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]
}

# the port or the output pin that drives a net
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Test ports and engine registers in the combinational fan-in of a net,
# stopping at registers, latches, clock gates, macros and ports.
set memo [dict create]
proc cone_controls {net} {
  global memo engine test_ports
  set key [$net getId]
  if {[dict exists $memo $key]} {
    return [dict get $memo $key]
  }
  dict set memo $key {}
  set found {}
  lassign [driver $net] kind object
  if {$kind eq "port"} {
    if {[$object getName] in $test_ports} {
      set found [list [$object getName]]
    }
  } elseif {$kind eq "pin"} {
    set inst [$object getInst]
    if {[is_stop $inst]} {
      if {[string match $engine [$inst getName]]} {
        set found [list [$inst getName]]
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[cone_controls [$iterm getNet]]
        }
      }
      set found [lsort -unique $found]
    }
  }
  dict set memo $key $found
  return $found
}

# registers and ports that a macro output reaches through logic alone
proc first_registers {iterm} {
  set reached {}
  set visited [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend reached [list port [$bterm getName] $net]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_stop $inst]} {
        lappend reached [list pin "[$inst getName]/[[$load getMTerm] getName]" [$load getNet]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $reached
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  give_up "no macros"
}

set input_count 0
set input_bare 0
set input_worst {-1 none {}}
set read_count 0
set read_worst {-1 none {}}
set over {}
foreach macro $macros {
  set name [$macro getName]

  # inputs and their controls, clocks aside
  set inputs {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match -nocase *clk* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set controls [cone_controls [$iterm getNet]]
    set registers [lsearch -all -inline -not -exact $controls [lindex $test_ports 0]]
    set registers [lsearch -all -inline -not -exact $registers [lindex $test_ports 1]]
    lappend inputs "$name/$pin" $controls $registers
  }

  # collar selects: engine registers in the cone of every input that the
  # engine reaches, which leaves out tied pins
  set selects {}
  set first 1
  foreach {pin controls registers} $inputs {
    if {[llength $registers] == 0} {
      continue
    }
    if {$first} {
      set selects $registers
      set first 0
    } else {
      set kept {}
      foreach register $selects {
        if {$register in $registers} {
          lappend kept $register
        }
      }
      set selects $kept
    }
  }
  if {[llength $selects] == 0} {
    give_up "no engine register ($engine) reaches every input of $name"
  }

  foreach {pin controls registers} $inputs {
    set counted {}
    foreach control $controls {
      if {$control in $test_ports || $control in $selects} {
        lappend counted $control
      }
    }
    incr input_count
    if {[llength $counted] == 0} {
      incr input_bare
    }
    if {[llength $counted] > [lindex $input_worst 0]} {
      set input_worst [list [llength $counted] $pin $counted]
    }
    if {[llength $counted] > $limit} {
      lappend over "$pin ([join $counted {, }])"
    }
  }

  # read data up to the first register
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set reached [first_registers $iterm]
    if {[llength $reached] == 0} {
      continue
    }
    set worst {}
    foreach endpoint $reached {
      lassign $endpoint kind endpoint_name net
      set counted {}
      foreach control [cone_controls $net] {
        if {$control in $test_ports || $control in $selects} {
          lappend counted $control
        }
      }
      if {[llength $counted] >= [llength $worst]} {
        set worst $counted
        set worst_endpoint $endpoint_name
      }
    }
    incr read_count
    if {[llength $worst] > [lindex $read_worst 0]} {
      set read_worst [list [llength $worst] "$pin to $worst_endpoint" $worst]
    }
    if {[llength $worst] > $limit} {
      lappend over "$pin to $worst_endpoint ([join $worst {, }])"
    }
  }
}
if {$input_count == 0 || $read_count == 0} {
  give_up "$input_count macro inputs and $read_count read data pins with logic"
}

proc named {controls} {
  return [expr {[llength $controls] ? [join $controls {, }] : "none"}]
}

set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
puts [format "%s collar muxes %s: %d macros, inputs %d pins (%d tied or without a collar) with at most %d (worst %s: %s), read data %d pins with at most %d (worst %s: %s), limit %d, %d over" \
  $verdict $label [llength $macros] \
  $input_count $input_bare [lindex $input_worst 0] [lindex $input_worst 1] [named [lindex $input_worst 2]] \
  $read_count [lindex $read_worst 0] [lindex $read_worst 1] [named [lindex $read_worst 2]] \
  $limit [llength $over]]
foreach item [lrange $over 0 9] {
  puts "  over: $item"
}
if {[llength $over] > 0} {
  exit 1
}
