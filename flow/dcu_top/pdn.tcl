# Top power grid

source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage 1_macro_place

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M5 and M6 to the strip
# pdngen has no area for a stripe, so blockages over the engines' rows and channels
# hold these two layers back while the grid is built, and go again after it.
set strip_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcu_engine"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set blockages {}
foreach layer {M5 M6} {
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] $strip_top [$core xMax] [$core yMax]]
}

# Build the cell grid
# M7 runs over the engines as well, and the far engines' buses share its tracks,
# so its straps are narrow and VDD and VSS are spread half a pitch apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 carry no signals, so they take twice M7's strap count, VDD and VSS
# 2.7 um apart, which leaves the 1 um that wide straps need between them.
set mesh_width 1.6
set mesh_pitch 5.4
set mesh_offset [expr {$mesh_pitch / 4}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset
}

# Join the layers
# pdngen's own V6 and V8 arrays are closer than the rule deck allows, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land on the engines
# Each engine's supply pins are its M6 straps, reached from the M7 straps above.
define_pdn_grid -name engine -macro -cells dcu_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}

# Land on the register files
# Their rails run on M4 across the whole width, picked up by M5 straps over each one.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Place the supply bumps
# Bumps stand on a 20 um checkerboard centred on the die, so each rail has one
# every 40 um along both axes. A bump's 16 um pad lands on every M9 strap of its
# rail beneath it, along the whole pad. M9 is thin, so the pad is modelled as
# squares of the strap's width side by side along each strap, which are block
# pins as well, so the grid checks see the same feeds as sign-off's sources.
set bump_pitch 20.0
set pad 16.0
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set straps [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $rail [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set columns [expr {int(($die_width - $pad) / $bump_pitch)}]
set rows [expr {int(($die_height - $pad) / $bump_pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    foreach strap [dict get $straps $rail] {
      if {abs($strap - $x) > $pad / 2} continue
      for {set offset [expr {($mesh_width - $pad) / 2}]} {$offset < $pad / 2} {set offset [expr {$offset + $mesh_width}]} {
        dict lappend sources $rail [list $strap [expr {$y + $offset}]]
      }
    }
  }
}

# Make each point a block pin
set m9 [$tech findLayer M9]
set half [expr {round($mesh_width / 2 * $dbu)}]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach point [dict get $sources $rail] {
    set x [expr {round([lindex $point 0] * $dbu)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
  }
}
check_supplies

# List the points for sign-off
set channel [open $stage_dir/power_sources.toml w]
puts $channel "# dcu_top supply bumps\n# Generated by flow/dcu_top/pdn.tcl (make top-sources), do not edit by hand.\n"
puts $channel "\[power\]"
foreach rail {VDD VSS} {
  set points [lmap point [dict get $sources $rail] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $channel "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
  puts "sources: $rail [llength $points] points on M9"
}
close $channel

save_stage 2_pdn
