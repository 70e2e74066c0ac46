# Flat timing across the engine boundary

set role $::env(FLAT_ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set out $::env(FLAT_DIR)
set budget_file $out/engine_${mode}_$corner.budgets
set side_file $out/engine_${mode}_$corner.sides
set platform $::env(FLOW_HOME)/platforms/asap7
set test_ports {scan_en test_mode}

proc stop {message} {
  puts "flat: FAIL $::mode $::corner, $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Read the engine's port budgets
# The engine's SDC reads the same table, so a changed table moves both the
# engine's own times and the budgets reported here.
set ::engine_budget_file $::env(FLAT_BUDGETS)
set ::env(ENGINE_BUDGET_CORNER) $corner
if {[catch {source $::engine_budget_file} error_text]} {
  stop "cannot read the budget table $::engine_budget_file: $error_text"
}
set mode_index [lsearch -exact {func shift} $mode]
if {$mode_index < 0} {
  stop "no budget column for mode $mode"
}
proc group_window {group} {
  set entry [dict get $::engine_budgets $group]
  return [budget_window [lindex $entry [expr {3 + $::mode_index}]]]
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

# Worst slack through a pin in ps, or {} where no constrained path passes
proc pin_slack {pin side} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set value [$path slack]
  if {abs($value) > 1e-3} {
    return {}
  }
  return [ps $value]
}

# Lift the test pins' case analysis
# Both modes hold scan enable and test mode, so their budgets are measured
# once the other figures are taken, with the hold lifted.
proc lift_test_pins {} {
  set ports [get_ports -quiet $::test_ports]
  unset_case_analysis $ports

  # Give the top's test pins their functional delay in shift mode
  # The top's shift constraints hold the pins and give them no delay, so they
  # take the functional one, 20% of the core period at the pin, from the same
  # reference register.
  if {$::role eq "top" && $::mode eq "shift"} {
    set arrival [list -clock core_clk]
    if {[file exists $::reference_file]} {
      set channel [open $::reference_file]
      foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq "core_clk"} {
          lappend arrival -reference_pin [get_pins [lindex $line 1]]
        }
      }
      close $channel
    }
    set_input_delay {*}$arrival -max [expr {0.2 * 888.8}] $ports
    set_input_delay {*}$arrival -min 0 $ports
  }
  sta::worst_slack_cmd max
  sta::find_requireds
  return [llength $ports]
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

  # Map every port to its budget group
  set group_of [dict create]
  dict for {group entry} $engine_budgets {
    foreach port [get_ports [lindex $entry 2]] {
      dict set group_of [get_full_name $port] $group
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $group_of $name]} {
      stop "port $name is in no group of $::engine_budget_file"
    }
  }

  # Record what the engine assumed at its first and last cells
  # An input's loads keep the arrival that the engine's input delay and driving
  # cell gave them, and an output's driver the time its output delay required.
  # The engine's own slack at the same cells shows whether it meets the budget.
  proc record_ports {ports} {
    upvar channel channel records records sides sides group_of group_of means means
    foreach port $ports {
      set name [get_full_name $port]
      set group [dict get $group_of $name]
      set pin [sta::find_pin $name]
      if {[get_property $port direction] eq "input"} {
        set cells [leaf_pins $pin load]
        set what arrival
        set direction input
      } else {
        set cells [leaf_pins $pin driver]
        set what required
        set direction output
      }
      foreach cell $cells {
        set late [pin_time $cell $what max $means]
        set early [pin_time $cell $what min $means]
        if {![llength $late] || ![llength $early]} continue
        puts $channel [list $direction $name [get_full_name $cell] [lindex $late 0] [lindex $late 1] [lindex $early 1] $group]
        incr records
        foreach side {max min} {
          set slack [pin_slack $cell $side]
          if {![llength $slack]} continue
          if {![dict exists $sides $group $side] || $slack < [dict get $sides $group $side]} {
            dict set sides $group $side $slack
          }
        }
      }
    }
  }
  set channel [open $budget_file w]
  set records 0
  set sides [dict create]
  set held {}
  set free {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {$name in $test_ports} {
      lappend held $port
    } else {
      lappend free $port
    }
  }
  record_ports $free
  lift_test_pins
  record_ports $held
  close $channel
  if {!$records} {
    stop "the engine alone gave no port times"
  }
  set channel [open $side_file w]
  dict for {group entry} $engine_budgets {
    if {![dict exists $sides $group max] || ![dict exists $sides $group min]} {
      close $channel
      stop "the engine alone times no path through the $group ports"
    }
    puts $channel [list $group [dict get $sides $group max] [dict get $sides $group min]]
  }
  close $channel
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
proc compare_lines {lines} {
  upvar rows rows untimed untimed engines engines means means
  foreach line $lines {
    lassign $line direction port leaf clock budget_late budget_early group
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
        lappend rows [list [expr {$budget_late - $flat_late}] late $engine/$port $leaf $flat_late $budget_late $group $engine]
        lappend rows [list [expr {$flat_early - $budget_early}] early $engine/$port $leaf $flat_early $budget_early $group $engine]
      } else {
        lappend rows [list [expr {$flat_late - $budget_late}] late $engine/$port $leaf $flat_late $budget_late $group $engine]
        lappend rows [list [expr {$budget_early - $flat_early}] early $engine/$port $leaf $flat_early $budget_early $group $engine]
      }
    }
  }
}
set free {}
set held {}
foreach line $lines {
  if {[catch {llength $line} count] || $count != 7 || [lindex $line 0] ni {input output}
      || ![dict exists $engine_budgets [lindex $line 6]]} {
    stop "cannot read the budget line '$line'"
  }
  if {[lindex $line 1] in $test_ports} {
    lappend held $line
  } else {
    lappend free $line
  }
}
set rows {}
set untimed 0
compare_lines $free
set lifted [lift_test_pins]
compare_lines $held
puts "flat: $mode $corner test pins measured with their hold lifted on $lifted top ports"
if {![llength $rows]} {
  stop "no boundary cell of any engine copy was timed"
}
set rows [lsort -real -index 0 $rows]
set channel [open $out/${mode}_${corner}_boundary.txt w]
puts $channel [format "%-9s %-6s %-30s %-40s %9s %9s  %s" slack check pin cell flat budget group]
foreach row $rows {
  puts $channel [format "%9.1f %-6s %-30s %-40s %9.1f %9.1f  %s" {*}[lrange $row 0 6]]
}
close $channel

# Tabulate each group's budget, flat figure and margin for every engine
# The budget is the table's time outside. The flat figure is the time outside
# that the flat design uses, found by moving the budget by the worst margin of
# the group's cells. Early checks wait for the clock trees, as hold does.
set worst_of [dict create]
foreach row $rows {
  lassign $row slack check pin leaf flat budget group engine
  set key [list $group $engine $check]
  if {![dict exists $worst_of $key] || $slack < [lindex [dict get $worst_of $key] 0]} {
    dict set worst_of $key [list $slack $pin]
  }
}
if {![file exists $side_file]} {
  stop "$side_file not found"
}
set channel [open $side_file]
set engine_sides [dict create]
foreach line [split [string trim [read $channel]] \n] {
  if {[catch {llength $line} count] || $count != 3 || ![dict exists $engine_budgets [lindex $line 0]]} {
    close $channel
    stop "cannot read the engine side line '$line'"
  }
  dict set engine_sides [lindex $line 0] [lrange $line 1 2]
}
close $channel
set group_misses {}
set engine_misses {}
set channel [open $out/${mode}_${corner}_groups.txt w]
puts $channel [format "%-14s %-10s %-6s %9s %9s %9s  %s" group engine check budget flat margin worst]
dict for {group entry} $engine_budgets {
  lassign [group_window $group] earliest latest
  foreach engine $engines {
    foreach check {late early} {
      if {![dict exists $worst_of [list $group $engine $check]]} {
        close $channel
        stop "no boundary cell of $group is timed in $engine ($check)"
      }
      lassign [dict get $worst_of [list $group $engine $check]] margin pin
      if {$check eq "late"} {
        set budget $latest
        set flat [expr {$latest - $margin}]
      } else {
        set budget $earliest
        set flat [expr {$earliest + $margin}]
      }
      set judged [expr {$check eq "late" || $clocks eq "propagated"}]
      if {$margin < 0 && $judged} {
        lappend group_misses "$group $check in $engine"
      }
      set line [format "%-14s %-10s %-6s %9.1f %9.1f %9.1f  %s" $group $engine $check $budget $flat $margin $pin]
      puts $channel $line
      puts "flat: $mode $corner group $line[expr {$margin < 0 && $judged ? "  MISS" : ""}]"
    }
  }
  if {![dict exists $engine_sides $group]} {
    close $channel
    stop "the engine alone gave no slack for $group"
  }
  # The test pins switch only at the shift clock, so the engine's flow repairs
  # no functional-mode setup from them, and only their hold is judged there.
  lassign [dict get $engine_sides $group] setup hold
  set test_group [expr {[llength [lmap name [lindex $entry 2] {expr {$name in $test_ports ? [continue] : $name}}]] == 0}]
  set setup_judged [expr {!($test_group && $mode eq "func")}]
  set line [format "%-14s %-10s %-6s %9s %9.1f %9.1f" $group alone slack - $setup $hold]
  puts $channel $line
  set miss [expr {($setup < 0 && $setup_judged) || ($hold < 0 && $clocks eq "propagated")}]
  if {$miss} {
    lappend engine_misses $group
  }
  puts [format "flat: %s %s group %-14s engine alone against the budget, setup %.1f ps%s, hold %.1f ps%s" \
    $mode $corner $group $setup [expr {$setup_judged ? "" : " (not judged)"}] $hold [expr {$miss ? "  MISS" : ""}]]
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
if {[llength $group_misses]} {
  lappend problems "group margins ([join [lrange $group_misses 0 4] {, }])"
}
if {[llength $engine_misses]} {
  lappend problems "engine alone outside its budget at [join $engine_misses {, }]"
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
