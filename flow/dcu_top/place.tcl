# Top placement

source [file join [file dirname [info script]] .. scripts load.tcl]
read_liberty $::env(ENGINE_VIEWS)/dcu_engine_SS.lib
set step $::env(PLACE_STEP)

if {$step eq "global"} {
  load_stage 3_pins
  check_constraints

  # Drop the test pins' setup
  # scan_en and test_mode switch only at the shift clock and both modes hold
  # them by case analysis, as in the later stages. The engine's scan_en budget
  # leaves its pin a setup check of over 1 ns here, which would steer placement.
  drop_test_pin_setup

  # Buffer the ports
  buffer_ports

  # Find the port registers
  # Every data input meets a flop at its pin and every egress output leaves one,
  # so the whole I/O budget is wire. A port register is a flop whose D pin is on
  # an input's net, or whose output reaches an output through at most an inverter,
  # each with its port buffer.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  }
  proc is_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
  }
  set port_cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] eq "CLOCK" || [llength [$bterm getBPins]] == 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set found {}
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
          foreach sink [[[$inst findITerm Y] getNet] getITerms] {
            if {[is_flop [$sink getInst]] && [[$sink getMTerm] getName] eq "D"} {
              lappend found [$sink getInst]
            }
          }
          if {[llength $found]} {
            lappend found $inst
          }
        } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      }
    } else {
      set chain {}
      set driver [$net getFirstOutput]
      for {set depth 0} {$depth < 3 && $driver ne "NULL"} {incr depth} {
        set inst [$driver getInst]
        lappend chain $inst
        if {[is_flop $inst]} {
          set found $chain
          break
        }
        if {![is_buffer $inst]} break
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
      }
    }
    foreach inst $found {
      if {[info exists taken([$inst getName])]} continue
      set taken([$inst getName]) 1
      lappend port_cells [list $pin_x $inst]
    }
  }

  # Size the band
  # The band runs along the south edge of the core, under the register files'
  # halos where they stand, and holds the port cells at a fill that leaves room
  # for hold buffers and the clock leaves.
  set core [$block getCoreArea]
  set band_height [expr {round(10.8 * $dbu)}]
  set band_fill 0.6
  set bin_width [expr {round(5.4 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [expr {round(1.08 * $dbu)}]
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set band_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$core yMin] + $band_height} {
      lappend band_rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax]]
    }
  }
  set band_rows [lsort -integer -index 0 $band_rows]
  set bins [expr {([$core xMax] - [$core xMin]) / $bin_width}]
  set capacity_total 0.0
  for {set bin 0} {$bin < $bins} {incr bin} {
    set x0 [expr {[$core xMin] + $bin * $bin_width}]
    set x1 [expr {$x0 + $bin_width}]
    set free_rows {}
    foreach row $band_rows {
      lassign $row y0 y1 orient row_x0 row_x1
      set blocked [expr {$row_x0 > $x0 || $row_x1 < $x1}]
      foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend free_rows $row
      }
    }
    set bin_rows($bin) $free_rows
    set capacity($bin) [expr {$band_fill * $bin_width * [llength $free_rows]}]
    set capacity_total [expr {$capacity_total + $capacity($bin)}]
  }

  # Spread the port cells along the band
  # Cells keep their pins' order from west to east. Each goes to the bin where the
  # band's capacity reaches the share of the cells west of it, so the cells of
  # pins under the register files move out to the nearest free band.
  set port_cells [lsort -integer -index 0 $port_cells]
  set demand_total 0.0
  foreach entry $port_cells {
    set demand_total [expr {$demand_total + [[[lindex $entry 1] getMaster] getWidth]}]
  }
  if {$demand_total > $capacity_total} {
    utl::error FLW 70 [format "the port band holds %.1f um of cells at a fill of %.2f, and the port cells need %.1f um" \
      [expr {$capacity_total / $dbu}] $band_fill [expr {$demand_total / $dbu}]]
  }
  set demand 0.0
  set bin 0
  set reached $capacity(0)
  for {set b 0} {$b < $bins} {incr b} {
    set cursor($b) [lrepeat [llength $bin_rows($b)] 0]
  }
  set moved 0
  set displacement 0.0
  foreach entry $port_cells {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set share [expr {($demand + $width / 2.0) / $demand_total * $capacity_total}]
    set demand [expr {$demand + $width}]
    while {$share > $reached && $bin < $bins - 1} {
      incr bin
      set reached [expr {$reached + $capacity($bin)}]
    }
    set x0 [expr {[$core xMin] + $bin * $bin_width}]
    set placed 0
    set target $bin
    while {!$placed} {
      set rows $bin_rows($target)
      for {set index 0} {$index < [llength $rows]} {incr index} {
        set used [lindex $cursor($target) $index]
        if {$used + $width <= $band_fill * $bin_width || ($used == 0 && $width <= $bin_width)} {
          lassign [lindex $rows $index] y0 y1 orient
          set x [expr {[$core xMin] + $target * $bin_width + $used}]
          set x [expr {$x - $x % $site}]
          $inst setOrient $orient
          $inst setLocation $x $y0
          $inst setPlacementStatus FIRM
          lset cursor($target) $index [expr {$used + $width + $site}]
          set displacement [expr {$displacement + abs($x - $pin_x)}]
          set placed 1
          incr moved
          break
        }
      }
      if {!$placed} {
        set target [expr {($target + 1) % $bins}]
      }
    }
  }
  puts [format "band: %d port cells, %.1f um of cells in %.1f um of band at a fill of %.2f, mean %.1f um from their pins" \
    $moved [expr {$demand_total / $dbu}] [expr {$capacity_total / $band_fill / $dbu}] $band_fill \
    [expr {$displacement / max(1, $moved) / $dbu}]]

  # Place for timing
  # The engines and register files stay where the floorplan put them, and the
  # port cells where the band put them.
  global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
  foreach entry $port_cells {
    [lindex $entry 1] setPlacementStatus PLACED
  }
  estimate_parasitics -placement

  # Repair slew, capacitance and fanout
  repair_design
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns

  save_stage 4_global_place
  exit
}

load_stage 5_scan_stitch
drop_test_pin_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Measure the strip
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set placement [format "placement: %d cells, %.1f um2, %.1f%% of %.1f um2 of rows" $cells $cell_area \
  [expr {100 * $cell_area / $row_area}] $row_area]
puts $placement

# Locate the blocks of the strip
# Each block is given by the centre of its cells and the box that holds the middle
# 80% of them along each axis, so a few far cells do not hide where it stands.
set groups {u_rsp0/ u_rsp1/ u_skid0/ u_skid1/ u_scoreboard/ u_distributor/g_engine[0]. u_distributor/g_engine[1].
  u_distributor/g_engine[2]. u_distributor/g_engine[3]. u_egress0/ u_egress1/ u_egress2/ u_egress3/ u_node/ u_reset/}
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach group $groups {
    if {[string first $group $name] == 0} {
      set box [$inst getBBox]
      dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      break
    }
  }
}
set locations {}
foreach group $groups {
  if {![dict exists $members $group]} continue
  set points [dict get $members $group]
  set count [llength $points]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  lappend locations [format "%-28s %6d cells  centre (%6.1f, %5.1f)  x %6.1f to %6.1f  y %5.1f to %5.1f" \
    [string trimright $group /.] $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}

# Summarize setup at the slow corner
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [format "setup at SS, 5%% OCV, ideal clocks: WNS %.1f ps, TNS %.1f ps" $worst $total]
puts "timing: $summary"

# Tabulate paths with their logic depth
# Buffers and inverters are counted apart, so the depth is the logic that the RTL sets.
proc path_table {channel title paths} {
  puts $channel "$title"
  puts $channel [format "  %-8s %-6s %-6s %-52s %s" slack levels bufinv startpoint endpoint]
  foreach path_end $paths {
    set levels 0
    set buffers 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(SDFH|DFF|fakeregfile|ICG|dcu_engine)} $cell]} continue
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
      } else {
        incr levels
      }
    }
    puts $channel [format "  %-8.1f %-6d %-6d %-52s %s" [get_property $path_end slack] \
      $levels $buffers [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  puts $channel ""
}

set bus_inputs [get_pins {u_engine*/in_* u_engine*/eg_credit}]
set bus_outputs [get_pins {u_engine*/eg_valid u_engine*/eg_last u_engine*/eg_poison u_engine*/eg_data[*] u_engine*/in_credit}]
set far_inputs [get_pins {u_engine1/in_* u_engine2/in_* u_engine1/eg_credit u_engine2/eg_credit}]
set far_outputs [get_pins {u_engine1/eg_valid u_engine1/eg_last u_engine1/eg_poison u_engine1/eg_data[*] u_engine1/in_credit
  u_engine2/eg_valid u_engine2/eg_last u_engine2/eg_poison u_engine2/eg_data[*] u_engine2/in_credit}]

set report [file join $stage_dir reports place_timing.rpt]
set channel [open $report w]
puts $channel $summary
puts $channel $placement
puts $channel ""
puts $channel "block locations"
foreach line $locations {
  puts $channel "  $line"
}
puts $channel ""
path_table $channel "worst paths" \
  [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
path_table $channel "register to register" \
  [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
path_table $channel "into the engines (in_* and eg_credit)" \
  [find_timing_paths -path_delay max -to $bus_inputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
path_table $channel "out of the engines (eg_* and in_credit)" \
  [find_timing_paths -path_delay max -through $bus_outputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
path_table $channel "into the far engines, over the near ones" \
  [find_timing_paths -path_delay max -to $far_inputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
path_table $channel "out of the far engines, over the near ones" \
  [find_timing_paths -path_delay max -through $far_outputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $channel

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -to $far_inputs -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -through $far_outputs -fields {slew cap fanout} -digits 1 >> $report
puts "timing: worst paths in $report"

save_stage 6_detail_place
