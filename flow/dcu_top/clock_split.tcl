# Clock net splitting for slew

# Split each clock net that clock_slew.tcl listed
# The net's driver is copied: its loads are cut in two groups at their widest
# gap, the copy takes one group and stands at its middle, and the driver moves
# to the middle of the other (a driver whose placement is fixed stays, with the
# nearer group). The copy takes the driver's inputs (the clock, enable and test
# enable of a clock gate, or a buffer's input), so every register keeps its
# clock. Returns a dict of the cells placed anew, which legalization must move.
source [file join [file dirname [info script]] .. scripts clock_gates.tcl]

# Cut the loads in two where they lie farthest apart
# Sorted along the longer side of their box, the loads are cut at the widest
# gap between neighbours, so that a far load gets a driver of its own instead of
# drawing one group's driver across the gap. In the clean build at 22e13a0 a cut
# into equal halves left u_egress3/eg_data[0], 75 um from the net's nine other
# loads, on the driver beside them; the ECO route laid that net with 198.7 um of
# wire, and sign-off read 185.5 ps of clock slew at TT at the register.
proc split_at_gap {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc split_slow_clock_nets {block split_file} {
  if {![file exists $split_file]} {
    utl::error FLW 113 "$split_file is missing: the clock slew session did not run"
  }
  set channel [open $split_file]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $channel]] \n] "#*"]
  close $channel
  set unlocked [dict create]
  set index 0
  foreach line $lines {
    lassign $line net_name driver_name slew worst_pin
    set net [$block findNet $net_name]
    set driver [$block findInst $driver_name]
    if {$net eq "NULL" || $driver eq "NULL"} {
      utl::error FLW 114 "clock net $net_name or its driver $driver_name is not in the database"
    }
    set output [$net getFirstOutput]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] < 2} {
      puts "clock split: $net_name has [llength $sinks] load, left unsplit"
      continue
    }
    lassign [split_at_gap $sinks] kept moved
    # A driver whose placement is fixed stays, and keeps the group nearer to it.
    set fixed [expr {[$driver getPlacementStatus] ne "PLACED"}]
    if {$fixed} {
      set box [$driver getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances {}
      foreach group [list $kept $moved] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
        lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }
      if {[lindex $distances 1] < [lindex $distances 0]} {
        lassign [list $moved $kept] kept moved
      }
    }
    set master [$driver getMaster]
    set name clock_slew_split_$index
    incr index
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set placements [list $copy $moved]
    if {!$fixed} {
      lappend placements $driver $kept
    }
    foreach {cell group} $placements {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
      dict set unlocked [$cell getName] 1
    }
    puts [format "clock split: %s (%s, %.1f ps at TT at %s), %d loads kept by %s, %d moved to %s" $net_name \
      [$master getName] $slew $worst_pin [llength $kept] $driver_name [llength $moved] $name]
  }
  global_connect
  puts "clock split: $index clock nets split for slew at TT"
  return $unlocked
}
