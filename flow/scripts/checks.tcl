# Flow checks

# Read the SDC and stop on any name that matches nothing
# OpenSTA only warns about such names, so the warnings are caught on the way.
proc read_constraints {sdc} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} error_text]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    utl::error FLW 1 "$sdc could not be read: $error_text"
  }
  if {[llength $::unmatched]} {
    utl::error FLW 2 "$sdc names objects that do not exist: [join $::unmatched {; }]"
  }
  puts "constraints: $sdc read, every name matched"
}

# Stop on unconstrained endpoints, unclocked registers and missing port delays
proc check_constraints {} {
  set report [file join $::stage_dir reports check_setup.rpt]
  file mkdir [file dirname $report]
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    utl::error FLW 3 "check_setup found problems in the constraints, see $report"
  }
  puts "constraints: check_setup is clean"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed in place"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $problems]} {
    utl::error FLW 4 "illegal macro placement: [join $problems {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Stop on a supply pin that reaches no net or a grid that misses an instance
proc check_supplies {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems]} {
    utl::error FLW 5 "[llength $problems] supply pins are unconnected, first [lrange $problems 0 4]"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} error_text]} {
      utl::error FLW 6 "supply net [$net getName] fails check_power_grid: $error_text"
    }
  }
  puts "supplies: every supply pin is connected and both grids are whole"
}

# Find the port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Find the flop that drives a pin through buffers and inverters alone
proc driving_flop {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return ""
}

# Map every scan flop to the port of its clock
proc flop_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domains $inst [clock_port [[$inst findITerm CLK] getNet]]
    }
  }
  return $domains
}

# List the synchronizer first stages, the flops whose data comes from the other domain
proc first_stages {domains} {
  set found {}
  dict for {inst port} $domains {
    set source [driving_flop [$inst findITerm D]]
    if {$source ne "" && [dict exists $domains $source] && [dict get $domains $source] ne $port} {
      lappend found $inst
    }
  }
  return $found
}

# Leave the test pins' setup to the shift mode
# Scan enable and test mode are held at 0 in the functional mode, where sign-off
# sets them by case analysis, and switch only at the 10 ns shift clock, where
# sign-off's shift mode times them. The flow's SDC keeps them free so that hold
# repair sees the shift paths, and only their setup checks are dropped here. At
# the top they would otherwise be timed at 888.8 ps from the mean clock arrival
# into the engines' ring domain, which no layout can meet. In the engine, the
# routed top delivers scan enable some 460 ps after the mean arrival, which
# would leave too little of the period for its tree to every flop.
proc drop_test_pin_setup {} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
