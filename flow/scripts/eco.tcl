# Engine ECO

source [file join [file dirname [info script]] load_corners.tcl]
load_stage 9_route

set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports $stage_dir/logs

# Find the input bits near a setup miss
# The routed estimate reads in_data[205] 5 ps above sign-off, so every bit
# within 10 ps of setup here is taken as a near miss.
suppress_message EST 26
estimate_parasitics -global_routing
set near_miss 10
set input_ends [find_timing_paths -from [get_ports in_data*] -path_delay max -corner SS \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max $near_miss]
set endpoint_pins [lmap path_end $input_ends {$path_end pin}]
set endpoints [lmap pin $endpoint_pins {get_full_name $pin}]
if {[lsearch -glob $endpoints {in_data_q\[205\]*}] < 0} {
  utl::error FLW 60 "in_data_q\[205\] is not within $near_miss ps of setup at SS"
}
puts "eco: [llength $endpoints] input bits within $near_miss ps of setup: [join $endpoints {, }]"

# Pick one hold buffer on each of those bits
# The hold repair's 15 ps margin left five hold buffers on in_data[205], which
# take 280 ps at SS, and setup missed by 3 ps at sign-off. The buffers zigzag
# across a crowded area, so the one removed is the one whose wires make the
# longest detour between its neighbours on the path.
proc distance {from to} {
  lassign [sta::pin_location $from] x1 y1
  lassign [sta::pin_location $to] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) * 1e6}
}
set hold_buffers {}
foreach path_end $input_ends {
  set pins [lreverse [[$path_end path] pins]]
  set chosen ""
  set longest -1
  for {set at 1} {$at + 2 < [llength $pins]} {incr at 2} {
    set name [get_full_name [[lindex $pins $at] instance]]
    if {![string match hold* $name]} continue
    lassign [lrange $pins $at-1 $at+2] before input output after
    set detour [expr {[distance $before $input] + [distance $output $after] - [distance $before $after]}]
    if {$detour > $longest} {
      set chosen $name
      set longest $detour
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 61 "no hold buffer on the path to [get_full_name [$path_end pin]]"
  }
  puts [format "eco: removing %s from the path to %s, a detour of %.1f um" $chosen [get_full_name [$path_end pin]] $longest]
  lappend hold_buffers $chosen
}

# Find the net over the slew limit
# Sign-off's worst pin is the top-level _0864_/A (an INVx1 by the FIFO register
# file), not the bridge cell of the same name. Its net runs 71 um from the QN
# of in_data_q[211] and reached 334 ps at SS against 320 ps.
set slow_pin [get_pins _0864_/A]
if {$slow_pin eq ""} {
  utl::error FLW 62 "pin _0864_/A is not in the design"
}
set slow_net [get_nets -of_objects $slow_pin]
set slow_driver [get_pins -of_objects $slow_net -filter "direction == output"]
puts "eco: _0864_/A is on [get_full_name $slow_net], driven by [get_full_name $slow_driver]"

# Open the incremental route
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Remove the hold buffers
# The nets on either side are merged, and whichever survives loses its wire.
set changed_nets {}
foreach name $hold_buffers {
  set inst [$block findInst $name]
  foreach term {A Y} {
    lappend changed_nets [[[$inst findITerm $term] getNet] getName]
  }
  remove_buffers [get_cells $name]
}

# Buffer the long wire at the flop
# A BUFx4 beside the flop takes both loads, the far inverter and the next
# flop's scan input. The scan flop itself is not upsized (SDF* are kept from
# repair), and the scan input keeps a cell delay ahead of it for hold.
# insert_buffer crashes here in its own legalizer before detailed placement has
# run, so the buffer is made in the database and placed at the flop's pin.
set net [sta::sta_to_db_net $slow_net]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_slew_buffer]
set buffered_net [odb::dbNet_create $block eco_slew_net]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $buffered_net
  } else {
    lassign [$iterm getAvgXY] found x y
  }
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $buffered_net
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
lappend changed_nets [$net getName] eco_slew_net

# Legalize the new buffer alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ne "eco_slew_buffer"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: eco_slew_buffer placed at [$buffer getOrigin]"

# Clear the wires of the changed nets
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: cleared the wire of $name"
  }
}

# Route the changed nets
global_route -end_incremental
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -output_maze $stage_dir/logs/eco_maze.log -droute_end_iter 64 -verbose 1

# Count what the router left
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $markers DRC markers after the ECO"
if {$markers} {
  utl::error FLW 63 "the ECO route left $markers DRC markers, see $drc_report"
}
if {![design_is_routed]} {
  utl::error FLW 64 "some nets are left unrouted after the ECO"
}

save_stage 9_eco

# Extract and time at both corners
# Extraction drops the router's patches, so it runs after the write, and a
# failed check below removes the database again.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $stage_dir/9_eco.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corners "after eco"

# Check the treated bits and the slew
# Hold on a treated bit must keep 5 ps at FF beyond the 8 ps uncertainty.
set failures {}
foreach pin $endpoint_pins {
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack]]
  set hold [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay min -corner FF] 0] slack]]
  puts [format "eco: %s setup %.1f ps at SS, hold %.1f ps at FF" [get_full_name $pin] $setup $hold]
  if {$setup < 0 || $hold < 5} {
    lappend failures [get_full_name $pin]
  }
}
foreach corner $corners {
  report_slews -corner $corner [get_pins _0864_/A]
}
set slew_report $reports/eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set channel [open $slew_report]
set slew_violations [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "eco: $slew_violations pins over the slew limit"
if {[llength $failures] || $slew_violations} {
  file delete $stage_dir/9_eco.odb
  utl::error FLW 65 "the ECO left [llength $failures] input bits short and $slew_violations slew violations"
}
report_checks -path_delay max -through [get_pins eco_slew_buffer/Y] -corner SS -fields {slew cap fanout} > $reports/eco_paths.rpt
report_checks -path_delay min -through [get_pins eco_slew_buffer/Y] -corner FF -fields {slew cap fanout} >> $reports/eco_paths.rpt
foreach pin $endpoint_pins {
  report_checks -to $pin -path_delay max -corner SS -fields {slew cap fanout} >> $reports/eco_paths.rpt
  report_checks -to $pin -path_delay min -corner FF -fields {slew cap fanout} >> $reports/eco_paths.rpt
}
