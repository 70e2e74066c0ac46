# Session setup for the stages after placement

set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set sdc_file $::env(SDC_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7
set scripts_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_CORES)
suppress_message PPL 70

# Read the technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$sram.lef
}

# Read the slow and fast corners
# The register files have one view, which serves both corners under the SDC's
# doubled derate. The FF RVT library's XOR, XNOR and half-adder arcs do not
# match the SS ones (STA-1111), so those arcs keep their SS tables at FF here.
# Sign-off times each corner alone and has the last word on hold.
set corners {SS FF}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
foreach corner $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $flavour @ $corner] $group]
    }
  }
  foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}

source $scripts_dir/checks.tcl

# Keep cells out of repair
# DFFHQx4 has no scan twin, and the rest are the platform's own list.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Open a stage's database with its parasitics and constraints
# Once the tree is built, the SDC is read with clock_tree_built set, so the
# port delays count from the registers' mean clock arrival as at sign-off.
proc load_stage {name {tree_built 1}} {
  global stage_dir sdc_file platform
  read_db $stage_dir/$name.odb
  set_rc
  set ::clock_tree_built $tree_built
  read_constraints $sdc_file
  set_dont_use $::dont_use_cells
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Set the wire parasitics
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at
# 19. M8 and M9 get the extraction rules' resistance, which the platform leaves
# out, and M7's capacitance.
proc set_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  puts "wrote $stage_dir/$name.odb"
}

# Report setup and hold at each corner
proc report_corners {title} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "timing: %-24s %s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %8.1f ps" \
      $title $corner $setup $total $hold $hold_total]
  }
}

# Count the pins over their slew limit
proc report_slew_misses {title report} {
  report_check_types -max_slew -violators -no_line_splits > $report
  set channel [open $report]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  puts "slew: $count pins over the limit $title, see $report"
  return $count
}

# Report how far the port registers are clocked from the mean
# Sign-off holds them within 5% of the period (or 30 ps) of the mean arrival
# of all registers of their clock, at every corner.
# Test pins reach every register and are left out.
proc report_port_skew {{test_ports {scan_en test_mode}}} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $test_ports} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $inst] 1
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]
    foreach corner $::corners {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend values [sta::time_sta_ui [dict get $corners $corner]]
        }
      }
      if {![llength $values]} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      set worst_pin ""
      set over 0
      dict for {pin corners} $pins {
        if {![dict exists $port_registers [get_full_name [$pin instance]]] || ![dict exists $corners $corner]} continue
        set off [expr {abs([sta::time_sta_ui [dict get $corners $corner]] - $mean)}]
        if {$off > $bar} {
          incr over
        }
        if {$off > $worst} {
          set worst $off
          set worst_pin [get_full_name $pin]
        }
      }
      puts [format "clocks: %s %s mean %.1f ps, spread %.1f to %.1f ps, port registers up to %.1f ps off (%s), %d over %.1f ps" \
        $clock $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_pin $over $bar]
    }
  }
}

# Widen the hold margin at the register files
# Extraction read the register files' data inputs up to 10 ps below the
# global-route estimate at FF, and flat timing reads them 4 to 6 ps worse
# again, while short paths between flops barely move. Repair therefore sees
# 10 ps more hold uncertainty at the files' clock pins than the SDC's 8 ps.
proc widen_sram_hold {extra} {
  set srams [get_cells -filter "ref_name =~ fakeregfile*" *]
  set pins [get_pins -of_objects $srams -filter "lib_pin_name == wclk || lib_pin_name == rclk"]
  set_clock_uncertainty -hold [expr {8.0 + $extra}] $pins
  puts "margin: [llength $pins] register file clock pins repaired with [expr {8.0 + $extra}] ps of hold uncertainty"
}

# Take the repair's hold margin back at the ports
# The port budgets carry their own 10 to 15 ps, and each picosecond of FF hold
# that repair bought at the egress outputs cost two to three at SS, which their
# latest time could not give. The ports' earliest times are therefore moved
# by the margin while hold is repaired, and set back with an extra of 0.
proc shift_port_hold {extra} {
  source flow/dcu_engine/budgets.tcl
  foreach {group budget} $engine_budgets {
    lassign $budget direction clock names window
    set earliest [expr {[lindex [budget_window $window] 0] + $extra}]
    set ports [get_ports $names]
    if {$direction eq "input"} {
      set_input_delay {*}[at_mean_arrival $clock] -min $earliest $ports
    } else {
      set_output_delay {*}[at_mean_arrival $clock] -min $earliest $ports
    }
  }
  puts "margin: port earliest times moved by $extra ps"
}

# Repair hold with delay cells as well as buffers
# One HB cell stands for two or three BUFx2 on a short path, which keeps the
# cell count of a crowded area down. The platform bars them (*xp*), and they are
# barred again after the repair so that no setup or slew repair picks them.
proc repair_hold {margin args} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
    */HB4xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args -verbose
  set_dont_use $delay_cells
}
