# ECO detailed route

source [file join [file dirname [info script]] load_corners.tcl]
if {[info exists ::env(ENGINE_VIEWS)]} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(ENGINE_VIEWS)/dcu_engine_$corner.lib
  }
}
load_stage 9_eco_placed
set block [ord::get_db_block]
set reports $stage_dir/reports
read_guides $stage_dir/9_eco.guide

# Clear the wires at pins that stopped an earlier attempt
# The router can stop on a pin without an access point (DRT-1231) on a net that
# the ECO left alone. A second route in the same session then kept 566 spacing
# markers between clock wires and the rails through all its passes, so each
# attempt starts from the saved database and clears the wires of every pin
# that stopped an earlier one.
set blocked_file $reports/eco_blocked_pins.txt
set blocked {}
if {[file exists $blocked_file]} {
  set channel [open $blocked_file]
  set blocked [split [string trim [read $channel]] \n]
  close $channel
}
foreach pin $blocked {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 93 "no net at $pin, which stopped an earlier attempt"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route: cleared [[$iterm getNet] getName] at $pin"
}

# Clear the wires of the nets at the route stage's markers
# The top's route stage may leave a few markers (ROUTE_MARKER_LIMIT). Their
# nets are routed again here from their guides, as the pins above are.
set route_report $reports/route_drc.rpt
if {[file exists $route_report] && [file size $route_report] > 0} {
  set channel [open $route_report]
  set text [read $channel]
  close $channel
  set marker_count [regexp -all -line {^\s*violation type:} $text]
  set marker_nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set name [regsub -all {\\(.)} $name {\1}]
    if {$name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
  set cleared 0
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {$marker_count && !$cleared} {
    utl::error FLW 94 "$route_report holds $marker_count markers, but no signal net of them could be cleared"
  }
  puts "route: cleared $cleared nets at the route stage's $marker_count markers ([join $marker_nets {, }])"
}

# Route in detail
# The router's output is kept to find the pin, since the log file lags behind.
# Exit code 3 asks the stage for another attempt. Every fifth iteration writes
# its markers beside the final report, so a route that stops converging shows
# where its markers stay while it still runs.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set drc_report $reports/eco_drc.rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $drc_report -output_maze $stage_dir/logs/eco_maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error $message
  }
  set channel [open $blocked_file a]
  foreach {- pin} $pins {
    puts $channel $pin
    puts "route: stopped on DRT-1231 at $pin"
  }
  close $channel
  exit 3
}

# Count what the router left
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "route: $markers DRC markers, $antennas antenna violations after the ECO"
if {$markers} {
  utl::error FLW 90 "the ECO route left $markers DRC markers, see $drc_report"
}
if {![design_is_routed]} {
  utl::error FLW 91 "some nets are left unrouted after the ECO"
}
save_stage 9_eco
