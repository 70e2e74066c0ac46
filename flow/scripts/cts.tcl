# Engine clock tree

source [file join [file dirname [info script]] load_corners.tcl]
load_stage 6_detail_place 0
drop_test_pin_setup

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the register files off the clock
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the flops. They are hung on the register tree once it is built.
set srams {}
set sram_clock [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  dict set sram_clock $inst [[[$inst findITerm rclk] getNet] getName]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
puts "cts: [llength $srams] register files taken off the clock nets"

# Split the large clock gates over their sinks
source [file join [file dirname [info script]] clock_gates.tcl]
split_clock_gates 40

# Build the tree
# BUFx16f and BUFx24 gave the same insertion delay as BUFx12, with fewer
# buffers each drawing more current, so the tree stays on BUFx12. The tree
# that feeds the clock gates groups them within 20 um. Its default of 67 um
# left nets of up to 60 um into the gates, routed on M2 and M3 as leaves,
# whose slew slowed the gates by up to 50 ps at global route.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -macro_clustering_max_diameter 20 -repair_clock_nets
set_propagated_clock [all_clocks]

# Find the leaf buffers that drive flops straight from a clock port
proc leaf_drivers {port_name} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set flops 0
    foreach iterm [$output getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {!$flops} continue
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[$net getBTermCount] > 0} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne "" && [$bterm getName] eq $port_name} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Hang each register file on the register tree
# Each gets a clock buffer of its own beside its clock pins, driven from two
# levels above its nearest leaf, which clocks it at about the flops' mean
# arrival. Driven from the net above the leaf, it came 30 ps after the flops,
# and every input then needed hold buffers on top of the library's 50 ps.
set sram_levels_up 2
set leaves_of [dict create]
set clock_master [$db findMaster $clock_buffer]
set index 0
foreach inst $srams {
  set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
  set net_name [dict get $sram_clock $inst]
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [leaf_drivers $net_name]
  }
  set leaves [dict get $leaves_of $net_name]
  if {![llength $leaves]} {
    utl::error FLW 30 "no leaf of the $net_name tree drives flops"
  }

  set pin_box [[lindex $pins 0] getBBox]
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

  set source [[$best findITerm A] getNet]
  for {set level 1} {$level < $sram_levels_up} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }

  set name "clkbuf_sram_$index"
  incr index
  set buffer [odb::dbInst_create $block $clock_master $name]
  set clock_net [odb::dbNet_create $block "${name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }

  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set offset [expr {round(3.0 * $dbu)}]
  set buffer_x [expr {$side > 0 ? [[$inst getBBox] xMax] + $offset : [[$inst getBBox] xMin] - $offset - [$clock_master getWidth]}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, its leaf %.1f um away" [$inst getName] $name \
    [$source getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# Legalize the tree and hold it in place
# Legalizing the tree together with thousands of hold buffers moved clock gates
# and buffers in the crowded egress corner, which put the egress flops 40 ps
# late at global route. The tree is therefore legalized first and locked.
detailed_placement
set clock_cells 0
foreach inst [$block getInsts] {
  set clocked [string match ICG* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    $inst setPlacementStatus LOCKED
    incr clock_cells
  }
}
puts "cts: $clock_cells clock buffers and gates locked in place"

# Read the constraints again on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
drop_test_pin_setup
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners "after the tree"

# Repair setup and hold at both corners
# The hold margin covers the move from estimated to extracted wires. At 20 ps
# it put hold buffers on most scan paths between flops of one leaf, whose hold
# slack at FF lies between 15 and 20 ps, and legalizing 5,342 buffers cost
# 57 ps of setup. Routing repairs hold again on its own parasitics. The egress
# outputs must hold for 75 ps after the mean clock, and with BUFx2 alone their
# hold buffers crowded the egress corner until global routing overflowed there
# (176 cells), so delay cells are offered as well.
set setup_margin 40
set hold_margin 15
widen_sram_hold 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
report_corners "after setup repair"
shift_port_hold $hold_margin
repair_hold $hold_margin
shift_port_hold 0
report_corners "after hold repair"

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after legalization"
report_port_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 7_cts
