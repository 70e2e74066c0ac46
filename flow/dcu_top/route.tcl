# Top routing

source [file join [file dirname [info script]] .. scripts load_corners.tcl]
foreach corner $corners {
  read_liberty -corner $corner $::env(ENGINE_VIEWS)/dcu_engine_$corner.lib
}
set step $::env(ROUTE_STEP)
set reports $stage_dir/reports
file mkdir $reports

if {$step eq "detail"} {
  load_stage 8_global_route
  drop_test_pin_setup
  read_guides $stage_dir/route.guide

  # Route in detail
  # The detailed router takes its layers from set_routing_layers alone, so M7
  # is the top layer again and nothing is routed above it.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set drc_report $reports/route_drc.rpt
  # The 276e043 build converged in nine iterations; the route stops at 32.
  detailed_route -output_drc $drc_report -output_maze $stage_dir/logs/maze.log -droute_end_iter 32 -verbose 1

  # Count what the router left
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "route: $markers DRC markers, $antennas antenna violations"

  # Leave a few markers to the ECO route
  # In the clean build at 7dcf0be the router held three markers at its 19th
  # iteration and still one short on M4 at its 43rd, at about two minutes an
  # iteration, and the stage would have stopped on it after the 64th. A route
  # with at most ROUTE_MARKER_LIMIT markers is saved, the ECO route clears the
  # wires of the nets at them and routes those again with the ECO's own changes
  # (eco_route.tcl), and it stops on any marker it leaves. More markers stop
  # this stage.
  set marker_limit [expr {[info exists ::env(ROUTE_MARKER_LIMIT)] ? $::env(ROUTE_MARKER_LIMIT) : 0}]
  if {$markers > $marker_limit} {
    utl::error FLW 72 "detailed routing left $markers DRC markers, see $drc_report"
  }
  if {$markers} {
    utl::warn FLW 74 "detailed routing left $markers DRC markers for the ECO route, see $drc_report"
  }
  if {![design_is_routed]} {
    utl::error FLW 73 "some nets are left unrouted"
  }
  report_design_area
  save_stage 9_route
  exit
}

load_stage 7_cts
drop_test_pin_setup

# Correct the estimate's wire capacitance
# Against the extraction of the routed top, the kit's figures put too little
# capacitance on the upper layers. Fitted over the 12,471 nets with global
# routes, the extraction per micron of global route was 1.17 times the
# estimate on M3, 1.08 on M4, 1.10 on M5, 1.18 on M6 and 1.25 on M7, mostly
# coupling between the dense M7 buses over the near engines. M2 and the
# resistances stay as the kit has them, since they estimate high.
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.807E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.045E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.890E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.086E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.833E-01

# Set the routing layers
source [file join [file dirname [info script]] route_layers.tcl]

# Summarize the worst path of each path group
# Paths within one clock are the register paths. Paths between the clocks are
# the crossings and the test pins' bounds, which count from the mean clock
# arrival at the pins.
proc worst_paths {corner} {
  set found {}
  foreach kind {max min} {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
      set clocks {}
      foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $path $side]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_full_name $clock]}]
      }
      lappend found [list $kind {*}$clocks [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

proc report_groups {title} {
  foreach corner $::corners {
    foreach item [worst_paths $corner] {
      lassign $item kind start end slack endpoint
      puts [format "groups: %-22s %s %s %s to %s %.1f ps at %s" $title $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] $start $end $slack $endpoint]
    }
  }
}

# Route globally
global_route_engines_as_pads -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "at global route"
report_groups "at global route"

# Legalize repairs and route the changed nets again
# The repairs run on global-route parasitics, so the router knows which nets
# they changed. Only those nets and the ones that legalization moves are routed
# again; a whole new route needed all 50 congestion iterations after the slew
# repair and lost 150 ps of setup on nets that the repair had not touched.
proc legalize_and_route {step} {
  global reports
  global_route_engines_as_pads -start_incremental
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_route_engines_as_pads -end_incremental -congestion_iterations 50 -congestion_report_file $reports/congestion_$step.rpt -verbose
  estimate_parasitics -global_routing
  report_corners "after $step"
}

# Repair on global-route parasitics
# Even with the capacitance corrected, the estimate put the extracted slew
# misses at a median of 0.77 of their slew. A 30% margin, which on the routed
# top would have caught 463 of its 491 misses, put 864 buffers on the clean
# build's layout and cost 12 ps of setup, so the margin here is 20% and the ECO
# stage repairs what is left on the extracted wires.
repair_design -slew_margin 20

# Size the drivers of the engines' input nets on the estimate
# The ECO sized 269 drivers of the far engines' input buses (slew over 70% of
# the limit on the extracted wires), where this stage's estimate, with the
# corrected capacitance, read 0.69 to 1.53 times the extracted slew (the M7 bus
# over the near engine couples to its neighbours along its whole length).
# Laying those nets again after detailed routing put them on M7 tracks that
# other bus nets held, and the ECO route stayed at 120 shorts on M6 and M7 at
# the near engines' south edge for sixteen iterations. So their drivers are
# sized here, before detailed routing, until the estimate is under 48% of the
# limit: the ECO's bar of 70% times the lowest ratio, 0.69. Clock nets keep the
# tree's cells.
source [file join [file dirname [info script]] slew_sizing.tcl]
set engine_input_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dcu_engine"} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} continue
    lappend engine_input_nets $net
  }
}
puts "route: [llength $engine_input_nets] nets into the engines' inputs"
size_slew_drivers route [expr {0.48 * [slew_limit $reports/route_slew_limit.rpt]}] $engine_input_nets
legalize_and_route repair_design

set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_hold $hold_margin -max_buffer_percent 40
legalize_and_route timing_repair
report_groups "after timing repair"
report_slew_misses "on global-route parasitics" $reports/slew_global_route.rpt
report_port_skew
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency

# Repair antennas
# ASAP7 has no antenna rules and no diode, so only jumpers could be used.
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antennas} {
  repair_antennas -jumper_only -iterations 5
  check_placement -verbose
}
puts "antenna: $antennas nets over the ratio after global routing"

# Judge before routing in detail
# The register to register paths must be nearly met at both corners. Port
# paths are reported but not judged here: their budgets count from a reference
# register that a session with both corners picks 20 to 30 ps off the slow
# corner's mean, and the test pins' bounds depend on the constraints as much
# as on the layout. A database that fails is kept for diagnosis.
set setup_limit $::env(ROUTE_SETUP_LIMIT)
set hold_limit $::env(ROUTE_HOLD_LIMIT)
set failures {}
foreach corner $corners {
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -from [all_registers -clock_pins] \
      -to [all_registers -data_pins] -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      set limit [expr {$kind eq "max" ? $setup_limit : $hold_limit}]
      puts [format "judge: %s %s %.1f ps at %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack \
        [get_full_name [get_property $path endpoint]]]
      if {$slack < $limit} {
        lappend failures "[expr {$kind eq "max" ? "setup" : "hold"}] at $corner is $slack ps"
      }
    }
  }
}
if {[llength $failures]} {
  save_stage 8_global_route_failed
  utl::error FLW 70 "register paths after global routing: [join $failures {; }]"
}

write_guides $stage_dir/route.guide
save_stage 8_global_route
