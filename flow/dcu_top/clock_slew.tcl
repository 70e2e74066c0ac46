# Top clock slew at the typical corner

# The specification holds every register's clock pin to 60 ps of slew at TT, a
# corner that no other flow stage times. This session reads a routed database
# with its extraction at TT alone and lists every clock net whose register or
# clock gate pins lie over a bar below that limit, with the cell that drives
# it, for the ECO to split (eco.tcl). The sessions run on 9_route before the
# ECO and on final after it.
#
# Inputs (environment): FLOW_HOME, NUM_CORES, SDC_FILE, ENGINE_VIEWS,
# CLOCK_SLEW_ODB, CLOCK_SLEW_SPEF, CLOCK_SLEW_BAR (ps), CLOCK_SLEW_OUT (the
# list of nets to split) and CLOCK_SLEW_REPORT.

set platform $::env(FLOW_HOME)/platforms/asap7
set bar $::env(CLOCK_SLEW_BAR)
set_thread_count $::env(NUM_CORES)
suppress_message PPL 70

# Read the technology, the cells and the engine's view at TT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$sram.lef
}
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $flavour] $group]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
if {[info exists ::env(ENGINE_VIEWS)]} {
  read_liberty $::env(ENGINE_VIEWS)/dcu_engine_TT.lib
}
read_db $::env(CLOCK_SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# A database without an extraction (CLOCK_SLEW_SPEF empty) is estimated from
# placement with the flow's clock wire setting, for a trial.
if {$::env(CLOCK_SLEW_SPEF) ne ""} {
  read_spef $::env(CLOCK_SLEW_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Every pin that a clock net of the tree drives
# Register and clock gate pins count; the engines' clock pins are judged at the
# engine's own level and are left out, as are nets with one load.
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "dcu_engine"} continue
    lappend loads $iterm
  }
  if {[llength $loads] < 2} continue
  foreach iterm $loads {
    lappend pins [list $net $driver $iterm]
  }
}
if {![llength $pins]} {
  utl::error FLW 110 "no clock net of the tree drives two or more cell pins"
}

# Measure each pin at TT
set nets [dict create]
set register_pins 0
set counts [dict create 40 0 50 0 60 0]
set worst {}
foreach entry $pins {
  lassign $entry net driver iterm
  set name [$iterm getName]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::error FLW 111 "clock pin $name is not in the timing graph"
  }
  set slew [get_property $pin slew_max]
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeregfile)} $master]} {
    incr register_pins
    foreach level {40 50 60} {
      if {$slew > $level} {
        dict incr counts $level
      }
    }
  }
  lappend worst [list $slew $name $master [$net getName]]
  # Only register and clock gate pins count; a buffer's slow input shows at
  # the registers it drives.
  if {$slew > $bar && [regexp {^(SDF|DFF|ICG|fakeregfile)} $master]} {
    set key [$net getName]
    set previous [expr {[dict exists $nets $key] ? [lindex [dict get $nets $key] 1] : 0.0}]
    if {$slew > $previous} {
      dict set nets $key [list "[[$driver getInst] getName]" $slew $name [llength [$net getITerms]]]
    }
  }
}
if {!$register_pins} {
  utl::error FLW 112 "no register or clock gate pin found on the clock nets"
}

# Write the list and the report
set channel [open $::env(CLOCK_SLEW_OUT) w]
puts $channel "# net driver worst_slew_ps worst_pin pins, as Tcl lists (written by flow/dcu_top/clock_slew.tcl)"
foreach key [lsort [dict keys $nets]] {
  lassign [dict get $nets $key] driver slew name count
  puts $channel [list $key $driver [format %.1f $slew] $name $count]
}
close $channel

set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report "Clock slew at TT on [file tail $::env(CLOCK_SLEW_ODB)] with [expr {$::env(CLOCK_SLEW_SPEF) ne "" ? [file tail $::env(CLOCK_SLEW_SPEF)] : "placement estimates"}]"
puts $report [format "register and clock gate pins: %d, over 40 ps: %d, over 50 ps: %d, over 60 ps: %d" \
  $register_pins [dict get $counts 40] [dict get $counts 50] [dict get $counts 60]]
puts $report [format "nets with a register or clock gate pin over the bar of %.1f ps: %d" $bar [dict size $nets]]
puts $report "worst pins (slew ps, pin, cell, net):"
foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 29] {
  lassign $item slew name master net
  puts $report [format "  %6.1f  %-60s %-22s %s" $slew $name $master $net]
}
close $report
puts [format "clock slew: %d pins, worst %.1f ps at TT, %d over 60 ps, %d nets over the bar of %.1f ps, see %s" \
  $register_pins [lindex [lsort -real -decreasing -index 0 $worst] 0 0] [dict get $counts 60] [dict size $nets] \
  $bar $::env(CLOCK_SLEW_REPORT)]
