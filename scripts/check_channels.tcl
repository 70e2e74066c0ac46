# Engine placement check

package require json

# Pick the databases
# TOP_DB and ENGINE_DB name others, for instance a scratch copy.
proc pick {variable candidates} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      return $candidate
    }
  }
  return [lindex $candidates end]
}
set top_file [pick TOP_DB {build/dcu_top/final.odb build/dcu_top/6_detail_place.odb}]
set engine_file [pick ENGINE_DB {build/dcu_engine/1_floorplan.odb}]
set plan_file [pick BUS_PLAN {flow/dcu_top/bus_plan.json}]

# Set the limits
set channel_limit 12.0
set aspect 1.8
set aspect_tolerance 0.005
set target_utilization 52.0
set utilization_tolerance 0.5
set halo 2.0
set pin_halo 5.0
set buffers_per_input 5

set passed 0
set failed 0
set listed_misses 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "channels: PASS $name, $detail"
  } else {
    incr ::failed
    puts "channels: FAIL $name, $detail"
  }
}

# Judge the utilization against its target, or against a listed miss
# A miss stands in signoff/pending under the key utilization with the figure
# that each script measures ("46.8% in check_floorplan.tcl"). The check then
# passes only at that figure, so a changed layout still fails, and a listed
# miss that is met fails until its row is removed.
proc pending_figure {key} {
  set pending signoff/pending
  if {![file exists $pending]} {
    return ""
  }
  set channel [open $pending]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] ne $key} continue
    set script [file tail [info script]]
    if {![regexp "(\[0-9\]+\\.\[0-9\]+)% in [string map {. \\.} $script]" $row -> figure]} {
      error "the $key row of $pending gives no figure for $script"
    }
    return $figure
  }
  return ""
}

proc judge_utilization {utilization target tolerance detail} {
  set listed [pending_figure utilization]
  set met [expr {abs($utilization - $target) <= $tolerance}]
  if {$listed eq ""} {
    verdict utilization $met $detail
  } elseif {$met} {
    verdict utilization 0 "$detail, met, so its row in signoff/pending must be removed"
  } elseif {abs($utilization - $listed) <= 0.15} {
    incr ::listed_misses
    puts "channels: MISS utilization, $detail, listed in signoff/pending at $listed%"
  } else {
    verdict utilization 0 "$detail, where signoff/pending lists $listed%"
  }
}

proc stop {message} {
  puts "channels: FAIL, $message"
  exit 1
}

proc open_block {path} {
  if {![file exists $path]} {
    stop "$path not found"
  }
  puts "channels: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_microns {block box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $block $value}]
}

# Read the plan
if {![file exists $plan_file]} {
  stop "$plan_file not found"
}
set channel [open $plan_file]
set plan [json::json2dict [read $channel]]
close $channel
set slots [dict get $plan engines]
if {[llength $slots] != 4} {
  stop "$plan_file places [llength $slots] engines, not 4"
}

# Find the engines
set top [open_block $top_file]
set die [box_microns $top [$top getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set middle [expr {($die_x1 + $die_x2) / 2}]
foreach slot $slots {
  set name [dict get $slot instance]
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    stop "$name is not in $top_file"
  }
  if {![$inst isPlaced]} {
    stop "$name is not placed"
  }
  set where([dict get $slot column],[dict get $slot row]) $name
  set box($name) [box_microns $top [$inst getBBox]]
  set orient($name) [$inst getOrient]
  puts [format "channels: %-10s %-5s %-4s %-3s (%.3f, %.3f) to (%.3f, %.3f)" $name [dict get $slot column] \
    [dict get $slot row] $orient($name) {*}$box($name)]
}
foreach key {west,near west,far east,near east,far} {
  if {![info exists where($key)]} {
    stop "no engine is planned in the [string map {, " column, "} $key] row"
  }
}

# Check the die outline
set ratio [expr {$die_height / $die_width}]
verdict aspect [expr {abs($ratio / $aspect - 1) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um is 1:%.4f, 1:%.1f within %.1f%%" $die_width $die_height $ratio $aspect \
    [expr {100 * $aspect_tolerance}]]

# Check that every engine is inside the die
set outside {}
foreach name [array names box] {
  lassign $box($name) x1 y1 x2 y2
  if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
    lappend outside $name
  }
}
verdict inside [expr {![llength $outside]}] \
  [expr {[llength $outside] ? "[lsort $outside] reach outside the die" : "4 engines within the die"}]

# Check the columns, rows and orientations
# West copies stand as drawn (R0) and east copies are mirrored about the vertical
# axis (MY), so that every egress group faces the outer side of the die.
set problems {}
foreach slot $slots {
  set name [dict get $slot instance]
  lassign $box($name) x1 y1 x2 y2
  set column [dict get $slot column]
  set wanted [expr {$column eq "east" ? "MY" : "R0"}]
  if {$orient($name) ne $wanted} {
    lappend problems "$name is $orient($name), not $wanted"
  }
  if {$orient($name) ne [dict get $slot orient]} {
    lappend problems "$name is $orient($name) where the plan says [dict get $slot orient]"
  }
  if {($column eq "west" && $x2 > $middle) || ($column eq "east" && $x1 < $middle)} {
    lappend problems "$name is not in the $column half"
  }
}
foreach column {west east} {
  if {[lindex $box($where($column,far)) 1] <= [lindex $box($where($column,near)) 1]} {
    lappend problems "$where($column,far) is not north of $where($column,near)"
  }
}
verdict orientation [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "west R0, east MY, far row north of the near row"}]

# Measure the channels
# A negative width is an overlap.
set widths {}
set problems {}
foreach row {near far} {
  set width [expr {[lindex $box($where(east,$row)) 0] - [lindex $box($where(west,$row)) 2]}]
  lappend widths [format "%s row %.3f um between the columns" $row $width]
  if {$width < 0 || $width > $channel_limit} {
    lappend problems [format "the column channel in the %s row is %.3f um" $row $width]
  }
}
foreach column {west east} {
  set width [expr {[lindex $box($where($column,far)) 1] - [lindex $box($where($column,near)) 3]}]
  lappend widths [format "%s column %.3f um between the rows" $column $width]
  if {$width < 0 || $width > $channel_limit} {
    lappend problems [format "the row channel in the %s column is %.3f um" $column $width]
  }
}
verdict channels [expr {![llength $problems]}] \
  "[expr {[llength $problems] ? [join $problems "; "] : [join $widths ", "]}], at most $channel_limit um"

# Measure the engine's utilization at its floorplan
# Cells over the core less the register files and their stack keep-outs. The
# hold buffers budgeted for the register file inputs are reported beside it. A stack's keep-out is its
# outline grown by 2 um above and below and 5 um on its pin edge, clipped to the core.
set engine [open_block $engine_file]
lassign [box_microns $engine [$engine getCoreArea]] core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set cell_area 0.0
set sram_area 0.0
set hold_inputs 0
set stacks [dict create]
foreach inst [$engine getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $engine [$master getWidth]] * [microns $engine [$master getHeight]]}]
  if {![$master isBlock]} {
    if {![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    continue
  }
  set sram_area [expr {$sram_area + $area}]
  dict lappend stacks [list [$master getName] [$inst getOrient]] [box_microns $engine [$inst getBBox]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr hold_inputs
    }
  }
}
if {![dict size $stacks]} {
  stop "$engine_file holds no register files"
}
set buffer_master [[$engine getDb] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  stop "BUFx2_ASAP7_75t_L is not in $engine_file"
}
set hold_area [expr {$hold_inputs * $buffers_per_input * [microns $engine [$buffer_master getWidth]] \
  * [microns $engine [$buffer_master getHeight]]}]
set keepout_area 0.0
dict for {key outlines} $stacks {
  lassign $key kind orientation
  set x1 [tcl::mathfunc::min {*}[lmap outline $outlines {lindex $outline 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap outline $outlines {lindex $outline 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap outline $outlines {lindex $outline 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap outline $outlines {lindex $outline 3}]]
  if {$orientation in {MY R180}} {
    set x2 [expr {$x2 + $pin_halo}]
  } else {
    set x1 [expr {$x1 - $pin_halo}]
  }
  set x1 [expr {max($x1, $core_x1)}]
  set x2 [expr {min($x2, $core_x2)}]
  set y1 [expr {max($y1 - $halo, $core_y1)}]
  set y2 [expr {min($y2 + $halo, $core_y2)}]
  set stack_sram [tcl::mathop::+ 0.0 {*}[lmap outline $outlines {
    expr {([lindex $outline 2] - [lindex $outline 0]) * ([lindex $outline 3] - [lindex $outline 1])}}]]
  set keepout_area [expr {$keepout_area + ($x2 - $x1) * ($y2 - $y1) - $stack_sram}]
  puts [format "channels: %d %s %s, stack (%.3f, %.3f) to (%.3f, %.3f) with its keep-out" \
    [llength $outlines] $kind $orientation $x1 $y1 $x2 $y2]
}
set free [expr {$core_area - $sram_area - $keepout_area}]
set utilization [expr {100 * $cell_area / $free}]
judge_utilization $utilization $target_utilization $utilization_tolerance \
  [format "engine %.1f%% of %.1f um2 (%.1f um2 cells, %.1f%% with %.1f um2 for %d held inputs), target %.0f%% +- %.1f" \
    $utilization $free $cell_area [expr {100 * ($cell_area + $hold_area) / $free}] $hold_area $hold_inputs \
    $target_utilization $utilization_tolerance]

puts "channels: $passed passed, $failed failed, $listed_misses listed misses"
if {$failed} {
  exit 1
}
