# Engine ECO

source [file join [file dirname [info script]] load_corners.tcl]
load_stage 9_route
drop_test_pin_setup

set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# Read the extracted wires
foreach corner $corners {
  read_spef -corner $corner $stage_dir/9_route.spef
}
report_corners "routed"

# Set the port budgets again on the extracted clock
# The SDC picked its reference registers before any wire was extracted. Each
# port now also takes the earlier of the two modes' earliest times, because the
# shift mode lets the input beats, the egress credit, the core reset and the
# scan inputs arrive up to 10 ps sooner than the functional one, and only one
# SDC can be loaded.
proc set_port_budgets {{eased {}} {extra 0}} {
  source flow/dcu_engine/budgets.tcl
  foreach clock {core_clk ring_clk} {
    set arrival($clock) [at_mean_arrival $clock]
  }
  foreach {group budget} $engine_budgets {
    lassign $budget direction clock names func shift
    set earliest [expr {min([lindex [budget_window $func] 0], [lindex [budget_window $shift] 0]) - $extra}]
    if {[lindex $eased 0] eq $direction} {
      set earliest [expr {$earliest + [lindex $eased 1]}]
    }
    set latest [lindex [budget_window $func] 1]
    set ports [get_ports $names]
    if {$direction eq "input"} {
      set_input_delay {*}$arrival($clock) -max $latest $ports
      set_input_delay {*}$arrival($clock) -min $earliest $ports
    } else {
      set_output_delay {*}$arrival($clock) -max $latest $ports
      set_output_delay {*}$arrival($clock) -min $earliest $ports
    }
  }
  puts "margin: port budgets set on the extracted clock, earliest of both modes less $extra ps, eased: [expr {$eased eq {} ? "none" : $eased}]"
}

# Report the worst hold at the ports
proc worst_hold {corner args} {
  set path [lindex [find_timing_paths {*}$args -path_delay min -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  format "%.1f ps (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc report_port_hold {title} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  foreach corner $::corners {
    set at_inputs [worst_hold $corner -from $inputs]
    set at_outputs [worst_hold $corner -to [all_outputs]]
    puts [format "ports: %-24s %s hold at inputs %s, at outputs %s" $title $corner $at_inputs $at_outputs]
  }
}

report_port_hold "routed, as read"
set_port_budgets
report_corners "routed, both modes"
report_port_hold "routed, both modes"
report_slew_misses "as routed" $reports/eco_slew_before.rpt

# Record every net's pins
# A net whose cells moved, were resized or were added loses its wire below.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getOrigin] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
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

# Open the incremental route
# The layers and derates are the global routing stage's own.
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
read_guides $stage_dir/route.guide
global_route -start_incremental

# Repair slew on the extracted wires
# Changed nets are estimated from placement until they are routed again, so
# slew is repaired with a 10% margin.
repair_design -slew_margin 10 -verbose

# Repair hold at both corners
# The ports keep 10 ps over their budget, which carries its own 10 to 15 ps.
# Sign-off reads hold at the port flops about 5 ps below the flow at FF
# (in_data[128] at -1.9 ps against +3.4 ps on the release 1.0 engine under the
# per-corner table), so they get 5 ps more than the other endpoints. The
# repair uses buffers alone, because it put an HB4 delay cell (102 ps at SS) on
# inputs that lacked 4 ps and left them 20 ps of setup. The inputs are repaired
# first, with the outputs' earliest times eased by 100 ps, since each picosecond
# of FF hold at the egress outputs costs two to three of setup at SS, and the
# repair stops at every endpoint once setup is down to its margin.
set hold_margin 5
set setup_margin 20
set port_hold_extra 5
set_port_budgets {output 100} $port_hold_extra
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 2 -verbose
report_corners "after input hold repair"
set_port_budgets {} $port_hold_extra
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 2 -verbose
set_port_budgets
report_corners "after hold repair"
report_port_hold "after hold repair"

# Repair setup if the hold repair left too little
set scene [sta::find_scene SS]
if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
  report_corners "after setup repair"
}
report_port_skew
report_slew_misses "after the repair" $reports/eco_slew_after.rpt

# Legalize the new and resized cells alone
# A resized cell may overlap its neighbours, so only cells whose master is
# unchanged are locked.
set locked {}
foreach {name master} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of the changed nets
set pins_after [net_pins $block]
set changed 0
dict for {name items} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets changed"

# Clear the wires at pins the router found without access
# In an earlier run of this stage, the router's third pass stopped on
# DRT-1231 at a scan enable pin that the ECO left alone. Such a net loses its
# wire here as well, and a name that is gone from the layout is reported.
set blocked_pins [list {u_in_fifo/write_pointer\[4\]$_SDFFE_PN0P_/SE}]
foreach pin $blocked_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "eco: no net at $pin, nothing cleared"
    continue
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: cleared [[$iterm getNet] getName] at $pin"
}

# Route the changed nets globally
# Detailed routing runs in a session of its own (eco_route.tcl), so that an
# attempt stopped by the router can start again from this database.
global_route -end_incremental -congestion_iterations 5 -allow_congestion
write_guides $stage_dir/9_eco.guide
save_stage 9_eco_placed
