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
