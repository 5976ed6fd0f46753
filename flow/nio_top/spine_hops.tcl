# spine hop lengths after global placement
# A hop runs from a station register to the register or partition pin at its
# other end, through any buffers and inverters, and is measured as the
# Manhattan distance between the two. Scan links are left out.
proc hop_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc hop_ends {net direction depth} {
  set ends {}
  if {$depth > 6} {
    return $ends
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "forward" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "backward" && ![$iterm isOutputSignal]} {
      continue
    }
    if {![[$inst getMaster] isBlock] && [is_repeater $inst]} {
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [[$next getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        if {($direction eq "forward" && [$next isOutputSignal]) ||
            ($direction eq "backward" && [$next isInputSignal])} {
          lappend ends {*}[hop_ends $next_net $direction [expr {$depth + 1}]]
        }
      }
    } else {
      if {[[$iterm getMTerm] getName] ni {SI SE}} {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

set hop_block [ord::get_db_block]
foreach station {0 1 2 3} {
  set slice_hops {}
  set other_hops {}
  foreach inst [$hop_block getInsts] {
    if {![string match "u_station${station}.*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {$name in {D QN Q}} {
        lassign [hop_center $iterm] x y
        set direction [expr {$name eq "D" ? "backward" : "forward"}]
        foreach end [hop_ends $net $direction 0] {
          if {[$end getInst] eq $inst} {
            continue
          }
          lassign [hop_center $end] end_x end_y
          set length [ord::dbu_to_microns [expr {abs($end_x - $x) + abs($end_y - $y)}]]
          if {[string match u_slice* [[$end getInst] getName]]} {
            lappend slice_hops $length
          } else {
            lappend other_hops $length
          }
        }
      }
    }
  }
  foreach kind {slice other} {
    set hops [lsort -real [set ${kind}_hops]]
    if {[llength $hops] == 0} {
      puts "spine hops station $station to $kind: none"
      continue
    }
    set total 0.0
    foreach hop $hops {
      set total [expr {$total + $hop}]
    }
    puts [format "spine hops station %d to %s: %d, mean %.1f um, longest %.1f um" \
      $station $kind [llength $hops] [expr {$total / [llength $hops]}] [lindex $hops end]]
  }
}
