# Top finish

source [file join [file dirname [info script]] .. scripts load_corners.tcl]
foreach corner $corners {
  read_liberty -corner $corner $::env(ENGINE_VIEWS)/dcu_engine_$corner.lib
}
load_stage 9_eco
drop_test_pin_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports

# Fill the rows
# Plain fillers only: decap cells added after routing can break spacing to
# the pin-access wires beside them. Each gap takes the flavour of its
# neighbours, and the hold repair's delay cells are RVT, so all three are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Rename cells that share a net's name
# The clock tree stage names each scan enable buffer after the net it drives,
# and Verilog allows no cell and net of one name in a module.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "finish: cell [$inst getName] renamed [$inst getName]_buffer"
    $inst rename [$inst getName]_buffer
  }
}

# Write the database, DEF and netlist
# Extraction drops the router's patches, so everything is written ahead of it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
save_stage final
write_def $stage_dir/final.def
write_verilog -remove_cells $physical $stage_dir/final.v
puts "wrote $stage_dir/final.def and $stage_dir/final.v"

# Stream the GDS
# KLayout finds the LEFs relative to the DEF's folder, and a DEF read with the
# wrong paths loses its vias with only a warning. The engine's own GDS is
# merged in. The register files have no layout and stay empty cells.
set lyt [file normalize $stage_dir/klayout.lyt]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  lappend lefs $platform/lef/$sram.lef
}
lappend lefs $::env(ENGINE_VIEWS)/dcu_engine.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $lyt --lef-files {*}$lefs --reference-dir $stage_dir
set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
set engine_gds $::env(ENGINE_GDS)
if {[file exists $engine_gds]} {
  lappend gds_files [file normalize $engine_gds]
} else {
  set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*|dcu_engine}
  utl::warn FLW 80 "$engine_gds does not exist, so the engines stay empty cells in the GDS"
}
set gds_log $stage_dir/logs/gds.log

# Stream and judge the log
# The register files' empty cells and the DEF's coarser units are expected
# warnings. Any other warning, such as a lost via, stops the stage.
set failed [catch {exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$stage_dir/final.gds -rd tech_file=$lyt \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $gds_log}]
set channel [open $gds_log]
set text [read $channel]
close $channel
set errors [regexp -all -line {^\[ERROR\]} $text]
set lost [regexp -all -line -nocase {^(?!.*(GDS_ALLOW_EMPTY|DEF UNITS)).*warning} $text]
if {$failed || $errors || $lost} {
  utl::error FLW 81 "the GDS stream reported $errors errors and $lost warnings, see $gds_log"
}
puts "wrote $stage_dir/final.gds with [llength $gds_files] GDS files merged"

# Report the routes against the bus plan
# scripts/check_bus_plan.tcl judges them, so a fault here is only a warning.
# Each engine bus is the set of nets on its engine's in_* or eg_* pins. A bus
# planned over a near engine may cross that engine alone, on M7, and a bus
# planned in the strip may cross no engine. Repeaters are the buffers and
# inverters between the engine pin and the first register.
package require json
set channel [open [file join [file dirname [info script]] bus_plan.json]]
set plan [json::json2dict [read $channel]]
close $channel

set engine_boxes [dict create]
foreach slot [dict get $plan engines] {
  dict set engine_boxes [dict get $slot instance] [[$block findInst [dict get $slot instance]] getBBox]
}

proc repeaters {iterm} {
  set count 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set next ""
      foreach other [$net getITerms] {
        if {$other ne $iterm && [regexp {^(BUF|INV|HB)} [[[$other getInst] getMaster] getName]]} {
          set next [[$other getInst] findITerm Y]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      set next ""
      if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set next [[$driver getInst] findITerm A]
      }
    }
    if {$next eq ""} break
    incr count
    set iterm $next
  }
  return $count
}

set bus_report [open $reports/bus_plan.rpt w]
set plan_faults 0
puts $bus_report [format "%-12s %-38s %5s %10s %10s %9s %10s" bus route nets "M7 over" "other um" repeaters faults]
foreach bus [dict get $plan buses] {
  set name [dict get $bus name]
  if {![regexp {^engine(\d)_(in|eg)$} $name -> index side]} continue
  set engine [$block findInst u_engine$index]
  set route [dict get $bus route]
  set allowed [regexp -all -inline {u_engine\d+} $route]
  set nets 0
  set on_m7 0.0
  set elsewhere 0.0
  set repeated 0
  set faults 0
  foreach iterm [$engine getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${side}_* $pin] || [$iterm getNet] eq "NULL"} continue
    incr nets
    if {[repeaters $iterm]} {
      incr repeated
    }
    set wire [[$iterm getNet] getWire]
    if {$wire eq "NULL"} continue
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape getBox]]
        }
      }
    }
    foreach shape $shapes {
      lassign $shape layer box
      foreach {other other_box} $engine_boxes {
        if {[$box xMax] <= [$other_box xMin] || [$box xMin] >= [$other_box xMax]
            || [$box yMax] <= [$other_box yMin] || [$box yMin] >= [$other_box yMax]} continue
        set length [expr {double(max([$box dx], [$box dy])) / $dbu}]
        if {$other in $allowed && $layer eq "M7"} {
          set on_m7 [expr {$on_m7 + $length}]
        } elseif {$other ne [$engine getName]} {
          set elsewhere [expr {$elsewhere + $length}]
          incr faults
        }
      }
    }
  }
  incr plan_faults $faults
  puts $bus_report [format "%-12s %-38s %5d %10.1f %10.1f %9d %10d" $name $route $nets $on_m7 $elsewhere $repeated $faults]
}
close $bus_report
puts "bus plan: see $reports/bus_plan.rpt"
if {$plan_faults} {
  utl::warn FLW 82 "$plan_faults wire segments cross an engine that the bus plan does not route them over"
}

# Extract and time at both corners
# The rules carry no via resistance, so the cuts get the kit's values, as at
# sign-off. Each corner reads the SPEF under its own name.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $stage_dir/final.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corners "extracted"
report_port_skew
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/final_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/final_hold.rpt

# Summarize the layout
report_design_area
