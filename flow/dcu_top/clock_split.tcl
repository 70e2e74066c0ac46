# Clock net splitting for slew

# Split each clock net that clock_slew.tcl listed
# The net's driver is copied: its loads are cut in two by location, the copy
# takes one half and stands at its middle, and the driver moves to the middle
# of the other (a driver whose placement is fixed stays, with the nearer half). The copy takes the driver's inputs (the clock, enable and test
# enable of a clock gate, or a buffer's input), so every register keeps its
# clock. Returns a dict of the cells placed anew, which legalization must move.
source [file join [file dirname [info script]] .. scripts clock_gates.tcl]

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
    lassign [split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] kept moved
    # A driver whose placement is fixed stays, and keeps the half nearer to it.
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
