# Size up the drivers of nets near the slew limit
# repair_design leaves the inverters that drive the far engines' input buses as
# they are. Each drives one engine pin 130 to 180 um away across the near
# engine, where no buffer can stand, so the driver is made stronger, a size at a
# time, until the net's slew is under a bar.
#
# The global-route stage sizes on its estimate and the ECO on the extracted
# wires (flow/dcu_top/route.tcl, flow/dcu_top/eco.tcl). A net's slew is the
# largest at any of its pins on standard cells (the engines' and register
# files' pins have no slew limit), and its driver is sized.

set slew_ladders {
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
}

# The slew limit that the constraints set, read from the checks' report
proc slew_limit {report} {
  report_check_types -max_slew -no_line_splits > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $text -> limit]} {
    utl::error FLW 94 "no slew limit in $report"
  }
  return $limit
}

# The drivers of the nets whose slew is over the bar
# With a list of nets (OpenSTA objects), only those nets are looked at.
proc nets_near_slew_limit {tag bar {nets {}}} {
  set worst [dict create]
  if {[llength $nets]} {
    set pins {}
    foreach net $nets {
      lappend pins {*}[get_pins -quiet -of_objects $net]
    }
  } else {
    set pins [get_pins *]
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bar} continue
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  set drivers {}
  set from_blocks 0
  dict for {name slew} $worst {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      if {[[$inst getMaster] isBlock]} {
        incr from_blocks
      } else {
        lappend drivers [list $inst $slew $name]
      }
    }
  }
  puts "$tag: [llength $drivers] nets over the bar from cells, $from_blocks from the engines' outputs"
  return $drivers
}

# Size the drivers over the bar a step at a time, for at most four rounds
# Returns the number of cells sized.
proc size_slew_drivers {tag bar {nets {}}} {
  global slew_ladders
  puts [format "%s: drivers of nets over %.1f ps of slew are sized up" $tag $bar]
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    puts "$tag: sizing round $round"
    set drivers [nets_near_slew_limit $tag $bar $nets]
    set sized 0
    foreach item $drivers {
      lassign $item inst slew net
      set master_name [[$inst getMaster] getName]
      set larger ""
      if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        foreach ladder $slew_ladders {
          set index [lsearch -exact $ladder $size]
          if {$index >= 0 && $index < [llength $ladder] - 1} {
            set larger [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
          }
        }
      }
      set master [expr {$larger eq "" ? "NULL" : [[ord::get_db] findMaster $larger]}]
      if {$master eq "NULL"} {
        puts [format "%s: %s %s stays, %.1f ps on %s, no larger cell of its kind" \
          $tag [$inst getName] $master_name $slew $net]
        continue
      }
      puts [format "%s: %s %s -> %s, %.1f ps on %s" $tag [$inst getName] $master_name $larger $slew $net]
      $inst swapMaster $master
      incr sized
    }
    incr total $sized
    if {$sized == 0} break
  }
  puts "$tag: $total cells sized up"
  return $total
}
