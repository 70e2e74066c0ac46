# Engine routing

source [file join [file dirname [info script]] load_corners.tcl]
load_stage 7_cts
drop_test_pin_setup

set reports $stage_dir/reports
file mkdir $reports

# Route globally
# Signals stay on M2 to M6, under the top's M7 straps. The supply pins are the
# M6 straps themselves.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "at global route"

# Legalize repairs and route again
# An incremental route after the hold repair ran in maze routing for over
# fifteen minutes, so the whole design is routed again, which takes seconds.
# The dense M5 straps over the register files leave one or two vertical tracks
# in some cells there, and after repair the router ended with two overflows
# at the foot of a FIFO register file. A handful is left to detailed routing,
# which must still end clean, and more stops the stage.
proc legalize_and_route {step} {
  global reports
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  set report $reports/congestion_$step.rpt
  file delete $report
  global_route -congestion_iterations 50 -congestion_report_file $report -allow_congestion -verbose
  set overflows 0
  if {[file exists $report]} {
    set channel [open $report]
    set overflows [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "route: $overflows congested cells after $step"
  if {$overflows > 10} {
    utl::error FLW 42 "global routing after $step left $overflows congested cells, see $report"
  }
  estimate_parasitics -global_routing
  report_corners "after $step"
}

# Repair on global-route parasitics
repair_design
legalize_and_route repair_design

# Repair setup, then hold, at both corners
# Sign-off read SS setup about 10 ps above this estimate, and the margins aim
# at 30 ps of setup and 10 ps of hold at sign-off, with the register files'
# own hold margin on top.
set setup_margin 30
set hold_margin 20
widen_sram_hold 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
shift_port_hold $hold_margin
repair_hold $hold_margin
shift_port_hold 0
legalize_and_route timing_repair
report_port_skew

# Repair antennas
# ASAP7 has no antenna rules and no diode, so only jumpers could be used.
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antennas} {
  repair_antennas -jumper_only -iterations 5
  check_placement -verbose
}
puts "antenna: $antennas nets over the ratio after global routing"

write_guides $stage_dir/route.guide
save_stage 8_global_route

# Route in detail
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $stage_dir/logs/maze.log -droute_end_iter 64 -verbose 1

# Count what the router left
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $markers DRC markers, $antennas antenna violations"
if {$markers} {
  utl::error FLW 40 "detailed routing left $markers DRC markers, see $drc_report"
}
if {![design_is_routed]} {
  utl::error FLW 41 "some nets are left unrouted"
}

estimate_parasitics -global_routing
report_corners "after detailed route"
report_design_area

save_stage 9_route
