# Route guides of the nets that the ECO lays again

# Give a changed net its first global route back where its pins allow
# A net whose cells the ECO only resized keeps its pins where they were, but
# its wire is cleared and the incremental global route lays it again beside
# the routed nets, on the tracks that they left. In the clean build at 22e13a0
# the ECO sized up u_distributor/_1342_, one of the two loads of
# u_distributor/net10635, which runs 105 um from the skid to the distributor:
# its first global route ran mostly on M6 and M7 (141 um of guide) and the
# detailed route gave 27.5 fF, while the ECO's incremental route laid it on
# M2 and M3 (198 um of guide, 138 um on M2 and M3) and sign-off read 35.7 fF
# and 179 ps through the net's first load, 130.8 ps short of setup. So each
# changed net whose pins all lie inside the boxes of its first global route
# (flow/dcu_top/route.tcl writes them to route.guide) is given those boxes
# again, and the detailed router lays it as it did before. Nets that the ECO
# made, and nets with a pin outside their first route, keep the incremental
# route's boxes, and so do the nets in slow_nets (OpenSTA's names), which were
# over the slew limit as routed. In that build the five far-engine outputs
# over the limit (338 to 352 ps) ran down the die's west channel on M3, in the
# gcell column beside four M5 nets; laid again by the incremental route, one
# column to the west, four of them read 115 to 257 ps at sign-off.
proc reuse_first_guides {block first_guide eco_guide names slow_nets} {
  set slow [dict create]
  foreach name $slow_nets {
    dict set slow $name 1
  }
  set wanted [dict create]
  foreach name $names {
    if {![dict exists $slow [string map {\\ {}} $name]]} {
      dict set wanted $name 1
    }
  }

  # The first route's boxes of the changed nets, and the gcell's side
  set boxes [dict create]
  set channel [open $first_guide]
  set net ""
  while {[gets $channel line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} {
      set net ""
    } elseif {[string first " " $line] < 0} {
      set net [expr {[dict exists $wanted $line] ? $line : ""}]
    } elseif {$net ne ""} {
      dict lappend boxes $net $line
      lassign $line x0 y0 x1 y1
      set side [expr {min($x1 - $x0, $y1 - $y0)}]
      if {![info exists gcell] || $side < $gcell} {
        set gcell $side
      }
    }
  }
  close $channel

  # Keep the first route where every pin lies inside one of its boxes, or
  # within two gcells of one: a resized cell's pin moves by up to a micron.
  # The boxes of the nearest gcell (one per layer, from the pin layer up)
  # then grow to take the pin's gcell in.
  set reused [dict create]
  set grown 0
  dict for {name lines} $boxes {
    set net_grown 0
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} continue
    set points {}
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inside 1
    foreach point $points {
      lassign $point x y
      set nearest ""
      set best -1
      foreach line $lines {
        lassign $line x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set distance [expr {$dx + $dy}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest [lrange $line 0 3]
        }
      }
      if {$best == 0} continue
      if {$best < 0 || $best > 2 * $gcell} {
        set inside 0
        break
      }
      set cell_x [expr {int(floor(double($x) / $gcell)) * $gcell}]
      set cell_y [expr {int(floor(double($y) / $gcell)) * $gcell}]
      lassign $nearest x0 y0 x1 y1
      set union [list [expr {min($x0, $cell_x)}] [expr {min($y0, $cell_y)}] \
        [expr {max($x1, $cell_x + $gcell)}] [expr {max($y1, $cell_y + $gcell)}]]
      set lines [lmap line $lines {
        expr {[lrange $line 0 3] eq $nearest ? [list {*}$union [lindex $line 4]] : $line}
      }]
      incr net_grown
    }
    if {$inside} {
      dict set reused $name $lines
      incr grown $net_grown
    }
  }

  # Write the ECO's guides with those nets' boxes replaced
  set channel [open $eco_guide]
  set text [split [read $channel] \n]
  close $channel
  set channel [open $eco_guide w]
  set skip 0
  foreach line $text {
    if {$skip} {
      if {$line eq ")"} {
        puts $channel [join [dict get $reused $net] \n]
        puts $channel ")"
        set skip 0
      }
      continue
    }
    if {$line ne "" && [string first " " $line] < 0 && $line ne "(" && $line ne ")" && [dict exists $reused $line]} {
      set net $line
      puts $channel $line
      puts $channel "("
      set skip 1
      continue
    }
    puts $channel $line
  }
  close $channel
  puts "eco guides: [dict size $reused] of [llength $names] changed nets keep their first global route, $grown pins taken in by a grown gcell, [expr {[llength $names] - [dict size $wanted]}] slow nets left out"
  return [dict keys $reused]
}

# Lay the slow far-engine outputs on M7
# A far engine's output leaves the engine's south edge, runs about 134 um past
# the near engine, where no row is, and reaches its load in the strip. Its
# first route took M3 in the die's west channel beside other such nets, and
# one of them, engine_eg_data[266] (u_engine1/eg_data[10]), read 347.6 ps of
# slew at its load as routed and 349.9 ps at sign-off in the builds at 22e13a0
# and 99edc6a, against 320 ps, however the ECO laid it (30.5 fF, 4.4 kOhm). M7
# has a third of M3's resistance, and over the near engine it carries only the
# far engines' buses. So each changed net among slow_nets (OpenSTA's names)
# that an engine output on an engine's south edge drives into one load below
# it is given a guide of its own: down on M5 from the pin into the gap below
# the engine, along the gap on M4 or M6 to the nearest gcell column that no M7
# supply strap covers, up to M7 there, straight down on M7 to the load's row,
# and along that row on M2 and M4 to the load. In the first build with these
# guides two of the nets were given the pin's own column, where a VSS strap
# runs on M7; the router went round it on M6 over the near engine and held
# six shorts and spacing markers there after forty iterations.
proc engine_outputs_on_m7 {block eco_guide names slow_nets} {
  set slow [dict create]
  foreach name $slow_nets {
    dict set slow $name 1
  }

  # The gcell's side, from the ECO's guides
  set channel [open $eco_guide]
  set text [split [read $channel] \n]
  close $channel
  foreach line $text {
    if {[llength [split $line]] == 5} {
      lassign $line x0 y0 x1 y1
      set side [expr {min($x1 - $x0, $y1 - $y0)}]
      if {![info exists gcell] || $side < $gcell} {
        set gcell $side
      }
    }
  }
  if {![info exists gcell]} {
    return {}
  }
  set g $gcell

  # The supply straps on M7, as spans of x, with a track's room on each side
  set straps {}
  foreach supply [$block getNets] {
    if {![$supply isSpecial]} continue
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin]} continue
        lappend straps [list [expr {[$box xMin] - 64}] [expr {[$box xMax] + 64}] [$box yMin] [$box yMax]]
      }
    }
  }

  set guides [dict create]
  foreach name $names {
    if {![dict exists $slow [string map {\\ {}} $name]]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "dcu_engine" && [$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set engine [[$driver getInst] getBBox]
    set pin [$driver getBBox]
    set load [[lindex $loads 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set lx [expr {([$load xMin] + [$load xMax]) / 2}]
    set ly [expr {([$load yMin] + [$load yMax]) / 2}]
    if {$py - [$engine yMin] > $g || $ly >= [$engine yMin]} continue
    set pin_row [expr {($py / $g) * $g}]
    set gap_row [expr {(([$engine yMin] - 1) / $g - 1) * $g}]
    set load_column [expr {($lx / $g) * $g}]
    set load_row [expr {($ly / $g) * $g}]

    # The column nearest the pin whose M7 no strap covers
    set column ""
    foreach step {0 -1 1 -2 2 -3 3 -4 4} {
      set candidate [expr {($px / $g + $step) * $g}]
      set clear [expr {$candidate >= 0}]
      foreach span $straps {
        lassign $span west east south north
        if {$west < $candidate + $g && $east > $candidate && $south < $gap_row + 2 * $g && $north > $load_row} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set column $candidate
        break
      }
    }
    if {$column eq ""} continue
    set boxes {}
    set pin_column [expr {($px / $g) * $g}]
    lappend boxes [list $pin_column $gap_row [expr {$pin_column + $g}] [expr {$pin_row + $g}] M5]
    foreach layer {M4 M6} {
      lappend boxes [list [expr {min($column, $pin_column)}] $gap_row [expr {max($column, $pin_column) + $g}] \
        [expr {$gap_row + $g}] $layer]
    }
    foreach layer {M5 M6 M7} {
      lappend boxes [list $column $gap_row [expr {$column + $g}] [expr {$gap_row + 2 * $g}] $layer]
    }
    lappend boxes [list $column $load_row [expr {$column + $g}] [expr {$gap_row + 2 * $g}] M7]
    foreach layer {M2 M3 M4 M5 M6} {
      lappend boxes [list $column $load_row [expr {$column + $g}] [expr {$load_row + $g}] $layer]
    }
    set west [expr {min($column, $load_column)}]
    set east [expr {max($column, $load_column) + $g}]
    foreach layer {M2 M4} {
      lappend boxes [list $west $load_row $east [expr {$load_row + $g}] $layer]
    }
    foreach layer {M1 M2 M3} {
      lappend boxes [list $load_column $load_row [expr {$load_column + $g}] [expr {$load_row + $g}] $layer]
    }
    dict set guides $name $boxes
    puts [format "eco guides: %s from %s laid on M7 at x = %.2f um, %.1f um down to its load" $name \
      [[$driver getInst] getName]/[[$driver getMTerm] getName] [expr {$column / 1000.0}] \
      [expr {($gap_row - $load_row) / 1000.0}]]
  }

  # Write the ECO's guides with those nets' boxes replaced
  set channel [open $eco_guide w]
  set skip 0
  foreach line $text {
    if {$skip} {
      if {$line eq ")"} {
        puts $channel [join [dict get $guides $net] \n]
        puts $channel ")"
        set skip 0
      }
      continue
    }
    if {$line ne "" && [string first " " $line] < 0 && $line ne "(" && $line ne ")" && [dict exists $guides $line]} {
      set net $line
      puts $channel $line
      puts $channel "("
      set skip 1
      continue
    }
    puts $channel $line
  }
  close $channel
  puts "eco guides: [dict size $guides] engine outputs laid on M7"
  return [dict keys $guides]
}
