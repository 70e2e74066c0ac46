# Top ECO

source [file join [file dirname [info script]] .. scripts load_corners.tcl]
foreach corner $corners {
  read_liberty -corner $corner $::env(ENGINE_VIEWS)/dcu_engine_$corner.lib
}
load_stage 9_route
drop_test_pin_setup

set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# Read the extracted wires
# Every net is estimated from placement and then read from the extraction,
# which replaces every net's parasitics; the resizer estimates again each net
# it changes or adds, and after each repair step the wires are written anew
# for this session (eco_wires.tcl). In the clean build at 2c74643 the buffer
# that repair_design put into u_skid0/net8542 left its new net with no wire
# and the old net with its whole extracted wire, and the ECO read +39.0 ps on
# a path that sign-off read at -15.1 ps.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $stage_dir/9_route.spef
}
report_corners "routed"
report_slew_misses "as routed" $reports/eco_slew_before.rpt

# The nets over the slew limit as routed
# Their first global route is what made them slow, so they keep the ECO's
# incremental route (eco_guides.tcl). Names are kept as OpenSTA gives them.
set slow_nets {}
set channel [open $reports/eco_slew_before.rpt]
foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $channel]] {
  set sta_pin [get_pins -quiet $pin]
  set net [expr {$sta_pin eq "" ? "" : [get_nets -quiet -of_objects $sta_pin]}]
  if {$net ne "" && [get_full_name $net] ni $slow_nets} {
    lappend slow_nets [get_full_name $net]
  }
}
close $channel
puts "eco: [llength $slow_nets] nets over the slew limit as routed"

# Record every net's pins
# A net whose cells moved, were resized or were added loses its wire below.
proc net_pins_of {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getOrigin] [$inst getOrient]]
  }
  return [lsort $items]
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins_of $net]
  }
  return $pins
}
set pins_before [net_pins $block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Move far clock sinks to the nearest leaf
# Legalization after the tree left a few registers far from their leaf buffer
# (u_rsp0/data[19] 40 um away, with 81 ps of clock slew at SS), so a register
# more than 20 um from its leaf moves to the nearest leaf of the same tree.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set moves {}
foreach leaf $leaves {
  set net [[$leaf findITerm Y] getNet]
  set tree [regsub {^clkbuf_leaf_[0-9]+_} [$leaf getName] ""]
  lassign [centre $leaf] leaf_x leaf_y
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$sink getMaster] getName]]} continue
    lassign [centre $sink] x y
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
    if {$distance <= 20} continue
    set nearest ""
    set best $distance
    foreach other $leaves {
      if {$other eq $leaf || [regsub {^clkbuf_leaf_[0-9]+_} [$other getName] ""] ne $tree} continue
      lassign [centre $other] other_x other_y
      set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
      if {$other_distance < $best} {
        set nearest $other
        set best $other_distance
      }
    }
    if {$nearest ne "" && $best < 10} {
      lappend moves [list $iterm $nearest $distance $best]
    }
  }
}
foreach move $moves {
  lassign $move iterm nearest distance best
  puts [format "eco: %s moves from a leaf %.1f um away to %s, %.1f um away" \
    [[$iterm getInst] getName] $distance [$nearest getName] $best]
  $iterm disconnect
  $iterm connect [[$nearest findITerm Y] getNet]
}

# Split the clock nets over the slew bar at TT
# The specification bounds clock slew at 60 ps at TT, which no other stage
# times. In the clean build at 5b7aaf5 six flops on one distributor queue's
# gate copy (u_distributor/g_engine[2].u_queue/stored1[163] the worst) read
# 90.7 ps at sign-off. The session before this one (clock_slew.tcl) times the
# routed database at TT alone and lists each clock net with a register or
# clock gate pin over 50 ps, which leaves room for the ECO route; each is split
# here (clock_split.tcl), and the cells it moves stay unlocked for
# legalization below.
source [file join [file dirname [info script]] clock_split.tcl]
set unlocked [split_slow_clock_nets $block $reports/clock_slew_route.txt]

# Estimate and read the extracted wires again
# The split's global_connect leaves the estimator with nets marked invalid
# outside an incremental session, and repair_design then stops on EST-0104
# (the clean build at 5401a8d). The split nets are estimated from placement
# until the ECO route lays them (eco_wires.tcl).
source [file join [file dirname [info script]] eco_wires.tcl]
set eco_spef $stage_dir/9_eco_wires.spef
read_eco_wires $block $pins_before $stage_dir/9_route.spef $eco_spef

# Open the incremental route
# The layers and derates are the global route's own.
remove_fillers
source [file join [file dirname [info script]] route_layers.tcl]
read_guides $stage_dir/route.guide
global_route_engines_as_pads -start_incremental

# Swap the cells at the route stage's markers
# The route stage hands at most ten markers on (FLW-0074). A marker from fixed
# geometry at a pin stays through the ECO route's clearing of its nets, so the
# cell at it changes places with a twin in its row (marker_moves.tcl).
source [file join [file dirname [info script]] marker_moves.tcl]
swap_cells_at_markers $block $reports/route_drc.rpt

# Repair on the extracted wires
# Changed nets are estimated from placement until they are routed again, so
# slew is repaired with a 10% margin.
repair_design -slew_margin 10 -verbose

# Size up the drivers of nets near the slew limit
# The bar is 70% of the limit, not the limit: the ECO route lays changed
# nets again, and a bus net that gains a changed neighbour on the next M7 track
# along its whole length gains its coupling. In the release 1.0 build,
# in_data[642] went from 26.2 to 36.5 fF (+39%) that way with its wire
# unchanged, and its driver's slew from 241 to 327 ps (+36%) against 320 ps.
# The global-route stage has sized most of these drivers already, so that few
# bus nets over the near engines are laid again here (slew_sizing.tcl).
source [file join [file dirname [info script]] slew_sizing.tcl]
set slew_bar_share 0.7
set slew_bar [expr {$slew_bar_share * [slew_limit $reports/eco_slew_limit.rpt]}]
size_slew_drivers eco $slew_bar
read_eco_wires $block $pins_before $stage_dir/9_route.spef $eco_spef
report_slew_misses "after sizing" $reports/eco_slew_sizing.rpt

# Setup is repaired to 30 ps above zero. The placement estimate of the nets
# that the ECO changes is short of their routed wire: on the clean build at
# 2c74643 it read the worst path at +10.1 ps where the ECO route's extraction
# and sign-off read -15.1 ps (u_skid0/net11413, a new net, routed with about
# 29 ps of wire delay to u_skid0/place8540). On that build a 30 ps margin
# repaired 20 endpoints (10 cells resized, 3 buffers) and changed 65 nets; a
# 40 ps margin stalled at +29.2 ps and stopped with GRT-0703.
# Buffer removal, gate cloning and the last-gasp phase are left out: with them
# the clean build at 5b7aaf5 stalled at +25.9 ps after removing two buffers and
# stopped with GRT-0703 in the incremental global route, and without them the
# same database reached +30.5 ps (4 buffers, 9 cells resized, 86 nets changed).
# Each round is timed again on the wires as the ECO leaves them
# (eco_wires.tcl), and the repair goes on for up to six rounds while setup at
# SS is below zero. On the database of the build at 22e13a0 the rounds read
# -20.8, -21.9, +0.7, -43.1, -16.5 and -9.9 ps when they went on to 10 ps: a
# round can lose what the one before gained, since the repair judges its own
# moves on placement estimates of the nets that it tries.
for {set round 1} {$round <= 6} {incr round} {
  repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_pin_swap \
    -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose
  read_eco_wires $block $pins_before $stage_dir/9_route.spef $eco_spef
  report_corners "setup repair, round $round"
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  if {$setup >= 0} break
}
# Hold is repaired with buffers alone, not with the delay cells (HB1xp67 to
# HB4xp67) that the stages before use: a cell of 0.67 drive on a net that the
# ECO route lays anew can drive more wire than its estimate. In the clean
# build at 22e13a0 u_scoreboard/g_copy[0].g_bank[1].u_sram/hold12852, an
# HB4xp67 into a register file's address pin, read 402 ps of slew at sign-off
# on 12.1 fF of wire, where the estimate gave 6.3 fF.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
read_eco_wires $block $pins_before $stage_dir/9_route.spef $eco_spef
report_corners "after repair"
report_port_skew
report_slew_misses "after the repair" $reports/eco_slew_after.rpt

# Legalize the new and resized cells alone
set locked {}
foreach {name master} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master &&
      ![dict exists $unlocked $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Each cell that legalization moves more than 5 um is listed, since its nets
# then run farther than the repair estimated.
set wanted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend wanted $inst {*}[$inst getOrigin]
  }
}
detailed_placement
set far 0
foreach {inst x y} $wanted {
  lassign [$inst getOrigin] new_x new_y
  set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$moved > 5} {
    puts [format "eco: legalization moved %s (%s) %.1f um" [$inst getName] [[$inst getMaster] getName] $moved]
    incr far
  }
}
puts "eco: $far cells moved more than 5 um in legalization"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
read_eco_wires $block $pins_before $stage_dir/9_route.spef $eco_spef
report_corners "after legalization"

# Clear the wires of the changed nets
set pins_after [net_pins $block]
set changed 0
set changed_names {}
dict for {name items} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
  lappend changed_names $name
}
puts "eco: $changed nets changed"

# Route the changed nets globally
# Detailed routing runs in a session of its own (eco_route.tcl), so that an
# attempt stopped by the router can start again from this database. Left to
# clear every overflow, the incremental global route of the clean build's ECO
# spent over an hour in maze routing, so it gets five congestion iterations and
# leaves any overflow to the detailed router.
global_route_engines_as_pads -end_incremental -congestion_iterations 5 -allow_congestion
write_guides $stage_dir/9_eco.guide
source [file join [file dirname [info script]] eco_guides.tcl]
reuse_first_guides $block $stage_dir/route.guide $stage_dir/9_eco.guide $changed_names $slow_nets
engine_outputs_on_m7 $block $stage_dir/9_eco.guide $changed_names $slow_nets
save_stage 9_eco_placed
