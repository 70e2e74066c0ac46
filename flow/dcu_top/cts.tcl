# Top clock tree

source [file join [file dirname [info script]] .. scripts load_corners.tcl]
foreach corner $corners {
  read_liberty -corner $corner $::env(ENGINE_VIEWS)/dcu_engine_$corner.lib
}
load_stage 6_detail_place 0
drop_test_pin_setup

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the register files and engines off the clocks
# The tree builder puts both on a macro tree with the clock gates and balances
# that against the flops with long delay chains, which left the top's flops at
# 620 ps. The top's own tree is built alone, and both are hung on it afterwards.
set clock_buffer BUFx12_ASAP7_75t_L
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}
foreach engine $engines {
  foreach clock {core_clk ring_clk} {
    [[$block findInst $engine] findITerm $clock] disconnect
  }
}
puts "cts: [llength $srams] register files and [llength $engines] engines taken off the clocks"

# Split the large clock gates over their sinks
# The skids', egress stations' and distributor's gates drive 256 to 265 flops
# each. Left whole, the egress gates' ICGx1 stood 40 um from their trees on
# the feeding leaf's side, with 111 ps and 189 ps of slew at global route, and
# the distributor's bus branches came 58 ps before the free registers that
# feed them.
source [file join [file dirname [info script]] .. scripts clock_gates.tcl]
split_clock_gates 40

# Build the top's tree
# The tree that feeds the clock gates groups them within 20 um, as in the
# engine.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -macro_clustering_max_diameter 20 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the engines against the top's flops
# An engine's registers see its clock pin's arrival plus the insertion delay
# in its view, the mean of max_clock_tree_path's rise and fall. Offsets are
# averaged over the two corners.
proc insertion_delay {corner clock} {
  set channel [open $::env(ENGINE_VIEWS)/dcu_engine_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "max_clock_tree_path" $text [string first "pin(\"$clock\")" $text]]
  regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> rise
  regexp -start $start {cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> fall
  return [expr {($rise + $fall) / 2}]
}

proc top_mean {clock corner {registers {}}} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {![llength $registers] || [get_full_name [$pin instance]] in $registers} {
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Find the top's registers that an engine's buses start or end at
proc interface_registers {engine clock} {
  set pins [get_pins -quiet "$engine/in_* $engine/eg_*"]
  if {$clock eq "ring_clk"} {
    set pins [get_pins -quiet "$engine/ring_*"]
  }
  set registers {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanin -to $pin -startpoints_only -only_cells -flat]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      if {[string match SDFH* [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  return [lsearch -all -inline -not -exact [dict keys $registers] $engine]
}

# An engine's registers against the top's that it trades with
# Without such registers (the ring between two engines) the top's mean serves.
proc engine_arrival {engine clock corner} {
  set vertex [lindex [[get_pins $engine/$clock] vertices] 0]
  set pin_arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]]
  set offset 0.0
  set registers [dict get $::interfaces $engine $clock]
  if {[llength $registers]} {
    set offset [expr {[top_mean $clock $corner $registers] - [top_mean $clock $corner]}]
  }
  return [expr {$pin_arrival + [insertion_delay $corner $clock] - $offset}]
}

proc corner_average {script} {
  set total 0.0
  foreach corner $::corners {
    set total [expr {$total + [uplevel 1 [list apply [list corner $script] $corner]]}]
  }
  return [expr {$total / [llength $::corners]}]
}

proc report_balance {title} {
  foreach clock {core_clk ring_clk} {
    foreach corner $::corners {
      set mean [top_mean $clock $corner]
      set offsets [lmap engine $::engines {format %.1f [expr {[engine_arrival $engine $clock $corner] - $mean}]}]
      puts [format "balance: %-18s %-8s %s top flops %6.1f ps, engines %s ps off" $title $clock $corner $mean [join $offsets " "]]
    }
  }
}

# Insert one clock buffer ahead of some loads of a net
# insert_buffer appends a number to the names that it is given.
proc add_stage {net_name pins name location} {
  set buffer [insert_buffer -buffer_cell $::clock_buffer -net [get_nets $net_name] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net -location $location]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $inst
}

# Hang the engines on the clocks
# Buffers at the clock pin split the clock: one feeds the top's tree, and one
# for each column of engines feeds a buffer for each engine at the top of the
# strip under its pin. The branch that arrives last sets the target, and the
# others get chains of buffers to meet it, in two passes so that no chain
# overshoots.
# A far engine's clock crosses its near neighbour on M7 unbuffered and arrives
# last. Left late, the far engines clocked their 1,056 bus registers 45 to 66 ps
# after the top's flops, which then needed that much more hold at the engines'
# inputs and lost it in setup from the engines' outputs. With the engine's
# shorter tree, levelling every branch to them keeps the top's flops near the
# 450 ps of the earlier build.
package require json
set channel [open [file join [file dirname [info script]] bus_plan.json]]
set plan [json::json2dict [read $channel]]
close $channel
set strip_top 0
foreach row [$block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set driver_y [expr {double($strip_top) / $dbu - 0.5}]
set stage_delay 19.0

# Delay the branches that arrive before the target
# The first pass rounds down so that no chain overshoots, later ones round.
proc balance_pass {clock pass} {
  global engines stage_delay clock_branches
  estimate_parasitics -placement
  set branches [dict get $clock_branches $clock]
  set arrivals [dict create top [corner_average "top_mean $clock \$corner"]]
  foreach engine $engines {
    dict set arrivals $engine [corner_average "engine_arrival $engine $clock \$corner"]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {branch arrival} $arrivals {
    set stages [expr {max(0.0, ($target - $arrival) / $stage_delay)}]
    set stages [expr {$pass == 1 ? int(floor($stages)) : int(round($stages))}]
    lassign [dict get $branches $branch] net loads location
    for {set index 0} {$index < $stages} {incr index} {
      set stage [add_stage $net $loads ${clock}_delay_$branch $location]
      set loads [get_pins [$stage getName]/A]
    }
    dict set branches $branch [list $net $loads $location]
    puts [format "balance: %s pass %d, %s %.1f ps behind the target, %d stages added" $clock $pass \
      $branch [expr {$target - $arrival}] $stages]
  }
  dict set clock_branches $clock $branches
}

set clock_branches [dict create]
set interfaces [dict create]
foreach engine $engines {
  foreach clock {core_clk ring_clk} {
    dict set interfaces $engine $clock [interface_registers $engine $clock]
    puts "balance: $engine $clock trades with [llength [dict get $interfaces $engine $clock]] of the top's registers"
  }
}

foreach clock {core_clk ring_clk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] 2.0]
  set top_loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set top_root [add_stage $clock $top_loads ${clock}_top $root_location]
  set branches [dict create top [list [[[$top_root findITerm Y] getNet] getName] $top_loads $root_location]]

  foreach slot [dict get $plan engines] {
    set engine [dict get $slot instance]
    [[$block findInst $engine] findITerm $clock] connect [$block findNet $clock]
    dict lappend columns_$clock [dict get $slot column] [get_pins $engine/$clock]
  }
  dict for {column pins} [set columns_$clock] {
    set column_root [add_stage $clock $pins ${clock}_$column $root_location]
    set column_net [[[$column_root findITerm Y] getNet] getName]
    foreach pin $pins {
      set engine [get_full_name [get_cells -of_objects $pin]]
      set box [[[$block findInst $engine] findITerm $clock] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $driver_y]
      set driver [add_stage $column_net $pin ${clock}_$engine $location]
      dict set branches $engine [list $column_net [get_pins [$driver getName]/A] $location]
    }
  }

  dict set clock_branches $clock $branches
  foreach pass {1 2} {
    balance_pass $clock $pass
  }
}
estimate_parasitics -placement

# Find the leaves of the ungated core_clk tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set flops 0
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} continue
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32 && [$net getBTermCount] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[$net getName] eq "core_clk"} {
    lappend leaves $inst
  }
}
puts "cts: [llength $leaves] leaf buffers of core_clk drive flops"

# Hang each register file on the register tree
# Each gets a buffer of its own beside its clock pins, fed from the net above
# the nearest leaf, so it sees about the leaf's latency without loading it.
set clock_master [$db findMaster $clock_buffer]
set offset [expr {round(2.0 * $dbu)}]
set index 0
foreach inst $srams {
  set pin_box [[$inst findITerm rclk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set name clkbuf_sram_$index
  incr index
  set buffer [odb::dbInst_create $block $clock_master $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $clock_net
  }

  # Copy 0 faces west (R0) and copy 1 east (MY), and the pins are on that edge.
  set sram_box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[$sram_box xMax] + $offset}]
  } else {
    set buffer_x [expr {[$sram_box xMin] - $offset - [$clock_master getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, %.1f um from that leaf" [$inst getName] $name \
    [[[$best findITerm A] getNet] getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# Read the constraints again on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
drop_test_pin_setup
estimate_parasitics -placement

# Give scan enable short branches where its budget is short
# Placement left scan enable a buffer tree six stages deep. Three kinds of pin
# cannot wait for it: the engines' pins, which keep a tenth of the period for
# the top's wire, the ring domain's flops, which the core to ring bound counts
# from the mean clock arrival at the pins, and the clock gates' test enables,
# which are checked against the gates' early clocks. A second buffer at the
# pin feeds a branch for each.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set fast [odb::dbInst_create $block $clock_master scan_en_fast]
set fast_net [odb::dbNet_create $block scan_en_fast]
[$fast findITerm A] connect $enable_net
[$fast findITerm Y] connect $fast_net
$fast setLocation [expr {([$enable_box xMin] + [$enable_box xMax]) / 2}] [expr {round(2.0 * $dbu)}]
$fast setPlacementStatus PLACED

set groups [dict create]
foreach engine $engines {
  dict set groups $engine [list [[$block findInst $engine] findITerm scan_en]]
}
foreach pin [get_pins -of_objects [all_registers -clock ring_clk -cells] -filter "name == SE"] {
  dict lappend groups ring [sta::sta_to_db_pin $pin]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend groups gates [$inst findITerm SE]
  }
}

# Leave one pin on every old buffer that would lose all its loads
# A buffer of the old tree left driving nothing would have to be removed, and
# removing it after the tree is built crashed the repair that follows.
set moving [dict create]
foreach group [concat ring gates $engines] {
  foreach iterm [dict get $groups $group] {
    dict set moving $iterm $group
  }
}
set kept 0
dict for {iterm group} $moving {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set others 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![dict exists $moving $load]} {
      incr others
    }
  }
  if {$others == 0 && ![info exists staying([$net getName])]} {
    set staying([$net getName]) 1
    dict set groups $group [lsearch -all -inline -not -exact [dict get $groups $group] $iterm]
    incr kept
  }
}
puts "scan: $kept pins left on their old buffers, which would drive nothing otherwise"

dict for {group iterms} $groups {
  if {![llength $iterms]} continue
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {min($y / [llength $iterms], $strip_top - round(0.5 * $dbu))}]
  set buffer [odb::dbInst_create $block $clock_master scan_en_$group]
  set net [odb::dbNet_create $block scan_en_$group]
  [$buffer findITerm A] connect $fast_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan: %-10s %4d pins from a buffer at (%.1f, %.1f)" $group [llength $iterms] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
estimate_parasitics -placement

# Repair slew and capacitance on the new branches
repair_design
estimate_parasitics -placement

# Balance the engines again after the repair
# In a trial the repair moved the top's flops about 80 ps later than the near
# engines, which left the engines' egress paths into the top short of hold.
foreach clock {core_clk ring_clk} {
  balance_pass $clock 3
}
estimate_parasitics -placement

report_balance "after the tree"
report_clock_skew -setup
report_clock_skew -hold
report_clock_skew -setup -include_internal_latency
report_corners "after the tree"

# Repair setup and hold at both corners
# The hold margin covers the move from estimated to extracted wires and the
# few picoseconds that the engines lose when the top is timed flat.
set setup_margin 20
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
report_corners "after setup repair"
repair_hold $hold_margin -max_buffer_percent 40
report_corners "after hold repair"

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Give far registers a nearer leaf
source [file join [file dirname [info script]] clock_sinks.tcl]
move_far_sinks $block 20
estimate_parasitics -placement
report_corners "after legalization"
report_balance "after legalization"
report_port_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 7_cts
