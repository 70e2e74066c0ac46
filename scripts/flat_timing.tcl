# Flat timing across the engine boundary

set role $::env(FLAT_ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set out $::env(FLAT_DIR)
set budget_file $out/engine_${mode}_$corner.budgets
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
  puts "flat: FAIL $::mode $::corner, $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Read the corner's cells
# The same groups as ORFS's WC and BC lists, in the three flavours the flow uses.
# The register files have one typical view, which serves both corners.
suppress_msg 1212
switch $corner {
  SS {
    set groups {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz}
  }
  FF {
    set groups {AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz OA_%_FF_nldm_211120.lib.gz
                SEQ_%_FF_nldm_220123.lib SIMPLE_%_FF_nldm_211120.lib.gz}
  }
  default {
    stop "no Liberty list for corner $corner"
  }
}
foreach flavour {LVT RVT SLVT} {
  foreach group $groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $flavour] $group]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Mean clock arrival at the registers of each scope, per clock
# The scopes are instance names, and "" takes every register. Ideal clocks arrive at 0.
proc mean_latencies {scopes} {
  set means [dict create]
  if {$::clocks ne "propagated"} {
    foreach scope $scopes {
      dict set means $scope {}
    }
    return $means
  }
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      foreach scope $scopes {
        if {$scope ne "" && ![string match "$scope/*" $name]} continue
        dict for {corner_name seconds} $corners {
          dict lappend sums $scope $clock $seconds
        }
      }
    }
  }
  foreach scope $scopes {
    set mean [dict create]
    if {[dict exists $sums $scope]} {
      foreach {clock seconds} [dict get $sums $scope] {
        dict lappend values $clock $seconds
      }
      dict for {clock list} $values {
        dict set mean $clock [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
      }
      unset values
    }
    dict set means $scope $mean
  }
  return $means
}

proc latency_of {means clock} {
  return [expr {[dict exists $means $clock] ? [ps [dict get $means $clock]] : 0.0}]
}

# Arrival or required time at a pin, in ps from its clock's mean arrival
# Returns {clock value}, or {} where no constrained path passes.
proc pin_time {pin what side means} {
  set vertex [lindex [$pin vertices] 0]
  if {$what eq "arrival"} {
    set path [sta::vertex_worst_arrival_path $vertex $side]
  } else {
    set path [sta::vertex_worst_slack_path $vertex $side]
  }
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set value [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]
  if {abs($value) > 1e-3} {
    return {}
  }
  set clock [lindex [$path tag] 3]
  if {[sta::find_clock $clock] eq "NULL"} {
    return {}
  }
  return [list $clock [expr {[ps $value] - [latency_of $means $clock]}]]
}

# Let held clock gates pass the clock
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so every register
# behind it would go untimed in shift mode. The clock passes the same way with SE
# at 0 and the enable free, so those SE pins are set to 0 for timing.
proc free_held_gates {} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  set held {}
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
  return [llength $held]
}

proc leaf_pins {pin kind} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other eq $pin || ![$other is_leaf] || [$other is_top_level_port]} continue
    if {($kind eq "load" && [$other is_load]) || ($kind eq "driver" && [$other is_driver])} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# List the loaded nets that have no parasitics
# An output that drives nothing (most register file read bits) has no net in the SPEF.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated} $annotation]} {
    stop "the annotation report has no count"
  }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "cannot read the annotation report line '$line'"
    }
    if {[llength [leaf_pins $pin load]]} {
      lappend missing $name
    }
  }
  return $missing
}

if {$role eq "engine"} {
  # Time the engine alone with its own constraints
  read_verilog $::env(ENGINE_NETLIST)
  link_design dcu_engine
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc flow/dcu_engine/$mode.sdc
  if {[file exists flow/dcu_engine/${mode}_mode.sdc]} {
    read_sdc flow/dcu_engine/${mode}_mode.sdc
  }
  set gates [free_held_gates]
  read_spef $::env(ENGINE_SPEF)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set missing [unannotated_nets]
  if {[llength $missing]} {
    stop "the engine alone has no parasitics on [llength $missing] loaded nets, first [lrange $missing 0 2]"
  }
  sta::worst_slack_cmd max
  sta::find_requireds
  set means [dict get [mean_latencies [list ""]] ""]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Record what the engine assumed at its first and last cells
  # An input's loads keep the arrival that the engine's input delay and driving
  # cell gave them, and an output's driver the time its output delay required.
  set channel [open $budget_file w]
  set records 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set pin [sta::find_pin $name]
    if {[get_property $port direction] eq "input"} {
      foreach load [leaf_pins $pin load] {
        set late [pin_time $load arrival max $means]
        set early [pin_time $load arrival min $means]
        if {![llength $late] || ![llength $early]} continue
        puts $channel [list input $name [get_full_name $load] [lindex $late 0] [lindex $late 1] [lindex $early 1]]
        incr records
      }
    } else {
      foreach driver [leaf_pins $pin driver] {
        set late [pin_time $driver required max $means]
        set early [pin_time $driver required min $means]
        if {![llength $late] || ![llength $early]} continue
        puts $channel [list output $name [get_full_name $driver] [lindex $late 0] [lindex $late 1] [lindex $early 1]]
        incr records
      }
    }
  }
  close $channel
  if {!$records} {
    stop "the engine alone gave no port times"
  }
  puts "flat: $mode $corner engine alone, $records boundary cells recorded in $budget_file, $gates held clock gates freed"
  exit 0
}

# Link the top with its four engines
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dcu_top
set engines [lsort [lmap cell [get_cells *] {expr {[get_property $cell ref_name] eq "dcu_engine" ? [get_full_name $cell] : [continue]}}]]
if {[llength $engines] != 4} {
  stop "the top holds [llength $engines] engines, not 4"
}
puts "flat: $mode $corner linked dcu_top with $engines, [llength [get_cells -hierarchical *]] cells"

# Read the constraints and parasitics
# The top's SDC derates only its own register files, so the engine's 64x64
# files get the same 10% here.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set sdc flow/dcu_top/$mode.sdc
set reference_file $out/reference_${mode}_$corner.txt
if {$role eq "top" && [file exists $reference_file]} {
  # Count the port delays from the top's own registers
  # Sign-off times the top with its engines and register files as blocks, so
  # its reference register is the one nearest the mean of the top's own
  # registers. Here every register would count, so the reference pins found by
  # the reference session are written into a copy of the SDC.
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set channel [open $reference_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock pin
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  close $channel
  if {[regexp {at_mean_arrival} $text]} {
    stop "$reference_file gives no reference pin for every at_mean_arrival in $sdc"
  }
  set sdc $out/top_${mode}_$corner.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
read_sdc $sdc
if {[file exists flow/dcu_top/${mode}_mode.sdc]} {
  read_sdc flow/dcu_top/${mode}_mode.sdc
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set gates [free_held_gates]
read_spef $::env(TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(ENGINE_SPEF)
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat: $mode $corner clocks $clocks, $gates held clock gates freed"

set missing [unannotated_nets]
puts "flat: $mode $corner parasitics, [llength $missing] loaded nets without them"

if {$role eq "reference"} {
  # Find the top's reference registers
  # Registers inside the engines and the register files' clock pins are left
  # out, as sign-off leaves out blocks.
  set channel [open $reference_file w]
  if {$clocks eq "propagated"} {
    dict for {clock pins} [::clock_arrival::latencies] {
      set own {}
      set all {}
      dict for {pin corners} $pins {
        set seconds [lindex [dict values $corners] 0]
        lappend all $seconds
        set name [get_full_name $pin]
        if {[lsearch -exact $engines [lindex [split $name /] 0]] >= 0} continue
        if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} continue
        lappend own [list $seconds $name]
      }
      if {![llength $own]} {
        stop "no register of the top's own is clocked by $clock"
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap item $own {lindex $item 0}]] / [llength $own]}]
      set nearest [lindex [lsort -real -index 0 [lmap item $own {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0 1]
      if {[llength [get_pins -quiet $nearest]] != 1} {
        stop "the reference pin $nearest cannot be found again by name"
      }
      puts $channel [list $clock $nearest]
      puts [format "flat: %s %s %s counts from %s, mean %.1f ps over %d top registers (%.1f ps over all %d)" \
        $mode $corner $clock $nearest [ps $mean] [llength $own] [ps [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]] \
        [llength $all]]
    }
  }
  close $channel
  exit 0
}

# Sum up setup and hold
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
sta::find_requireds
puts [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set report $out/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

# Compare the boundary with the engine's budgets
# Times count from the mean clock arrival at the registers, the engine's own ones
# inside each copy, as the engine's SDC measured its budgets.
if {![file exists $budget_file]} {
  stop "$budget_file not found"
}
set channel [open $budget_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set means [mean_latencies $engines]
set rows {}
set untimed 0
foreach line $lines {
  if {[catch {llength $line} count] || $count != 6 || [lindex $line 0] ni {input output}} {
    stop "cannot read the budget line '$line'"
  }
  lassign $line direction port leaf clock budget_late budget_early
  foreach engine $engines {
    set pin [sta::find_pin $engine/$leaf]
    if {$pin eq "NULL"} {
      stop "$engine/$leaf is not in the flat netlist"
    }
    set what [expr {$direction eq "input" ? "arrival" : "required"}]
    set late [pin_time $pin $what max [dict get $means $engine]]
    set early [pin_time $pin $what min [dict get $means $engine]]
    if {![llength $late] || ![llength $early]} {
      incr untimed
      continue
    }
    set flat_late [lindex $late 1]
    set flat_early [lindex $early 1]
    if {$direction eq "input"} {
      lappend rows [list [expr {$budget_late - $flat_late}] late $engine/$port $leaf $flat_late $budget_late]
      lappend rows [list [expr {$flat_early - $budget_early}] early $engine/$port $leaf $flat_early $budget_early]
    } else {
      lappend rows [list [expr {$flat_late - $budget_late}] late $engine/$port $leaf $flat_late $budget_late]
      lappend rows [list [expr {$budget_early - $flat_early}] early $engine/$port $leaf $flat_early $budget_early]
    }
  }
}
if {![llength $rows]} {
  stop "no boundary cell of any engine copy was timed"
}
set rows [lsort -real -index 0 $rows]
set channel [open $out/${mode}_${corner}_boundary.txt w]
puts $channel [format "%-9s %-6s %-30s %-40s %9s %9s" slack check pin cell flat budget]
foreach row $rows {
  puts $channel [format "%9.1f %-6s %-30s %-40s %9.1f %9.1f" {*}$row]
}
close $channel

# Early checks are hold checks, so they wait for the clock trees as well
set late_misses [lmap row $rows {expr {[lindex $row 0] < 0 && [lindex $row 1] eq "late" ? $row : [continue]}}]
set early_misses [lmap row $rows {expr {[lindex $row 0] < 0 && [lindex $row 1] eq "early" ? $row : [continue]}}]
set judged $late_misses
if {$clocks eq "propagated"} {
  set judged [lsort -real -index 0 [concat $late_misses $early_misses]]
}
puts "flat: $mode $corner boundary, [llength $rows] checks at [llength $lines] cells of each copy,\
  $untimed untimed in the flat design, [llength $late_misses] late and [llength $early_misses] early outside the budget"
foreach row [lrange $judged 0 9] {
  lassign $row slack check pin leaf flat budget
  puts [format "flat: %s %s   %-6s %-28s at %-28s %8.1f ps, budget %8.1f ps, slack %7.1f ps" \
    $mode $corner $check $pin $leaf $flat $budget $slack]
}

# Judge
# Hold is judged only once the clock trees are built, as the flow repairs it after them.
set problems {}
if {$setup_wns < 0} {
  lappend problems "setup"
}
if {$hold_wns < 0 && $clocks eq "propagated"} {
  lappend problems "hold"
}
if {[llength $judged]} {
  lappend problems "boundary budgets"
}
if {[llength $missing]} {
  lappend problems "parasitics on [llength $missing] nets, first [lrange $missing 0 2]"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set judged_rows [expr {$clocks eq "propagated" ? $rows : [lmap row $rows {expr {[lindex $row 1] eq "late" ? $row : [continue]}}]}]
set worst [expr {[llength $judged_rows] ? [lindex $judged_rows 0 0] : 0.0}]
set channel [open $out/${mode}_$corner.summary w]
puts $channel [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %8d %6d %6d %8.1f  %s" $mode $corner $setup_wns $setup_tns \
  $hold_wns $hold_tns [llength $rows] [llength $late_misses] [llength $early_misses] $worst $verdict]
close $channel
if {[llength $problems]} {
  puts "flat: FAIL $mode $corner, [join $problems ", "]"
  exit 1
}
puts "flat: PASS $mode $corner"
