# Engine floorplan and scan check

# Pick the databases
# STAGE_DIR gives the flow's own, and FLOORPLAN_DB and PLACED_DB name others.
set stage_dir $::env(STAGE_DIR)
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$stage_dir/1_floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$stage_dir/6_detail_place.odb"}]
source [file join [file dirname [file normalize [info script]]] .. flow scripts checks.tcl]

# Set the targets
# The outline is rounded to 0.432 um and 0.27 um steps and the keep-outs are
# measured as placed, so the utilization may miss 52% by up to 1.5 points.
set target_utilization 52.0
set utilization_tolerance 1.5
set halo 2.0
set pin_halo 5.0
set buffers_per_input 5
set top_layer M6
set slvt_limit 28.0

# Record each verdict
set passed 0
set failed 0
set listed_misses 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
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
    puts "MISS utilization: $detail, listed in signoff/pending at $listed%"
  } else {
    verdict utilization 0 "$detail, where signoff/pending lists $listed%"
  }
}

proc microns {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# Measure a union of rectangles {x1 y1 x2 y2}
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $x2 <= $bx2 && $by1 <= $y1 && $y2 <= $by2} {
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

# Find a register file's keep-out, 2 um around it and 5 um on its pin edge, within the core
proc keepout {inst} {
  global halo pin_halo
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set west [expr {[$inst getOrient] in {R0 MX} ? $pin_halo : $halo}]
  set east [expr {[$inst getOrient] in {R0 MX} ? $halo : $pin_halo}]
  return [list \
    [expr {max([microns [$box xMin]] - $west, [microns [$core xMin]])}] \
    [expr {max([microns [$box yMin]] - $halo, [microns [$core yMin]])}] \
    [expr {min([microns [$box xMax]] + $east, [microns [$core xMax]])}] \
    [expr {min([microns [$box yMax]] + $halo, [microns [$core yMax]])}]]
}

proc macros {} {
  return [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

# Read the floorplan
puts "check: reading $floorplan_file"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[microns [expr {[$core dx]}]] * [microns [$core dy]]}]

# Check the utilization at the floorplan
# Utilization is the cells' area over the core less the register files and
# their keep-outs. The hold buffers budgeted for the register file inputs are
# reported beside it and not counted.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set hold_inputs 0
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    incr hold_inputs
  }
}
set buffer [$floorplan_db findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {$hold_inputs * $buffers_per_input * [microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set blocked [union_area [lmap inst [macros] {keepout $inst}]]
set free [expr {$core_area - $blocked}]
set utilization [expr {100 * $cell_area / $free}]
judge_utilization $utilization $target_utilization $utilization_tolerance \
  [format "%.1f%% of %.0f um2 free (%.0f um2 cells, %.1f%% with the %.0f um2 hold budget), target %.0f%% +- %.1f" \
    $utilization $free $cell_area [expr {100 * ($cell_area + $hold_area) / $free}] $hold_area \
    $target_utilization $utilization_tolerance]

# Read the placed engine
puts "check: reading $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Check the register files' places and orientations
# The reorder buffer (128x64) stands in the west half with its pins facing east,
# the input FIFO (64x64) in the east half with its pins facing west, each a 2x2
# stack that starts within 12 um of the core's south edge.
set problems {}
foreach kind {fakeregfile_128x64 fakeregfile_64x64} orientation {MY R0} side {west east} {
  set insts [lmap inst [macros] {expr {[[$inst getMaster] getName] eq $kind ? $inst : [continue]}}]
  set columns [lsort -unique [lmap inst $insts {[$inst getBBox] xMin}]]
  set rows [lsort -unique [lmap inst $insts {[$inst getBBox] yMin}]]
  if {[llength $insts] != 4 || [llength $columns] != 2 || [llength $rows] != 2} {
    lappend problems "$kind is not a 2x2 stack"
  }
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orientation"
    }
    if {($side eq "west") != ([$box xMax] <= $middle)} {
      lappend problems "[$inst getName] is not in the $side half"
    }
  }
  if {[llength $rows] && [microns [expr {[lindex $rows 0] - [$core yMin]}]] > 12.0} {
    lappend problems "$kind stack starts [microns [expr {[lindex $rows 0] - [$core yMin]}]] um above the core"
  }
}
verdict macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "8 register files in their stacks and orientations"}]

# Check the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit]

# Check the keep-outs
set intruders {}
set keepouts [lmap inst [macros] {keepout $inst}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x1 [microns [$box xMin]]
  set y1 [microns [$box yMin]]
  set x2 [microns [$box xMax]]
  set y2 [microns [$box yMax]]
  foreach area $keepouts {
    lassign $area kx1 ky1 kx2 ky2
    if {$x1 < $kx2 - 1e-3 && $kx1 < $x2 - 1e-3 && $y1 < $ky2 - 1e-3 && $ky1 < $y2 - 1e-3} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  "[llength $intruders] cells inside the register files' keep-outs [lrange $intruders 0 4]"

# Check the pin sides
# Every signal pin is on the south edge, egress in the west half and input in the east half.
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] != [$die yMin]} {
    lappend problems "$name is not on the south edge"
  }
  if {$layer ni {M3 M4 M5 M6}} {
    lappend problems "$name is on $layer"
  }
  if {[string match eg_* $name] && [$box xMax] > $middle} {
    lappend problems "$name is outside the west half"
  }
  if {[string match in_* $name] && [$box xMin] < $middle} {
    lappend problems "$name is outside the east half"
  }
}
verdict pins [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] problems, first [lrange $problems 0 4]" : "[llength [$block getBTerms]] pins on their sides of the south edge"}]

# Check the routing layers
# Signals and supply stay on M1 to M6, and the supply pins are on M6.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set problems {}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $top_level} {
  lappend problems "signal routing reaches level $max_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers [expr {![llength [lsort -unique $problems]]}] \
  [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 4] "; "] : "routing up to M$max_layer, supply on M1 to $top_layer with pins on $top_layer"}]

# Check the scan chains
# Follow each chain from scan_in[k] through the SI pins to scan_out[k]. Four
# chains must hold the core_clk flops and one the ring_clk flops, each flop once,
# and no chain may end on a synchronizer's first stage.
set domains [flop_domains]
set first [first_stages $domains]
set visited [dict create]
set problems {}
set summary {}
foreach index {0 1 2 3 4} expected {core_clk core_clk core_clk core_clk ring_clk} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        set next $inst
        break
      }
      if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A" && $length == 0} {
        set net [[$inst findITerm Y] getNet]
        set next buffer
        break
      }
    }
    if {$next eq "buffer"} continue
    if {$next eq "" || [dict exists $visited $next]} break
    dict set visited $next $index
    if {[dict get $domains $next] ne $expected} {
      lappend problems "chain $index holds [$next getName] of [dict get $domains $next]"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$last eq "" || [[$last findITerm QN] getNet] ne $out_net} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
  if {$last in $first} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend summary "$index:$expected:$length"
}
set missed [expr {[dict size $domains] - [dict size $visited]}]
if {$missed} {
  lappend problems "$missed scan flops are in no chain"
}
verdict scan [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "chains $summary, [dict size $domains] flops"}]

puts "$passed passed, $failed failed, $listed_misses listed misses"
if {$failed} {
  exit 1
}
