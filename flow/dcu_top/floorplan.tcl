# Top floorplan

source [file join [file dirname [info script]] .. scripts load.tcl]
package require json

read_lef $::env(ENGINE_VIEWS)/dcu_engine.lef
read_liberty $::env(ENGINE_VIEWS)/dcu_engine_SS.lib
read_verilog $stage_dir/synth.v
link_design $design
source $platform/setRC.tcl
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open [file join [file dirname [info script]] bus_plan.json]]
set plan [json::json2dict [read $channel]]
close $channel

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc grid_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

proc grid_down {value step} {
  return [expr {$step * floor($value / $step + 1e-9)}]
}

# Find the engines, register files and cells
set engines [dict create]
set srams {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dcu_engine"} {
    dict set engines [$inst getName] $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
}
if {[dict size $engines] != 4 || [llength $srams] != 4} {
  utl::error FLW 60 "expected 4 engines and 4 register files, found [dict size $engines] and [llength $srams]"
}
set engine_master [[lindex [dict values $engines] 0] getMaster]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Name the scoreboard copies
# Copy p serves response port p and bank b holds the tags with tag[0] = b.
set sram_slots [dict create]
foreach inst $srams {
  if {![regexp {g_copy\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} [$inst getName] -> copy bank]} {
    utl::error FLW 61 "cannot tell the copy and bank of [$inst getName]"
  }
  dict set sram_slots $copy$bank $inst
}

# Sizes and margins
set aspect 1.8
set site_width 0.054
set row_height 0.27
set margin 1.08
set row_channel 4.32
set column_channel 2.16
set channel_limit 12.0
set engine_halo 1.08
set sram_halo 1.08
set sram_pin_gap 5.4
set sram_back_gap 4.32
set pin_access 2.16
set growth 1.3
set utilization 0.55

# Size the strip
# Scan flops, port buffers and repair add about 30% to the synthesized cells. The register
# files stand in one row, clear of the pin-access band along the south edge.
set sram_row_width [expr {4 * $sram_width + 2 * $sram_pin_gap + $sram_back_gap}]
set sram_block [expr {($sram_row_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set sram_rows [expr {$pin_access + $sram_height + 2 * $sram_halo}]

# Derive the die
# The width follows the engines and the column channel, and the 1:1.8 ratio sets
# the height. Whatever the engines and the row channel leave is the strip. The
# outline is frozen, so a strip that is short of its planned 55% takes a higher
# utilization, up to 60%, and the die does not grow. The seventh skid entry of
# each response port (DR-20) put the strip at 58%.
set utilization_limit 0.60
set die_width [expr {2 * $margin + [grid_up [expr {2 * $engine_width + $column_channel}] $site_width]}]
set core_height [grid_up [expr {$aspect * $die_width - 2 * $margin}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set near_y [expr {$margin + [grid_down [expr {$core_height - 2 * $engine_height - $row_channel}] $row_height]}]
set strip_width [expr {$die_width - 2 * $margin}]
set strip_rows [expr {$near_y - $margin - $engine_halo}]
set free_area [expr {$strip_rows * $strip_width - $sram_block}]
set strip_utilization [expr {$cell_area * $growth / $free_area}]
set far_y [expr {$near_y + $engine_height + $row_channel}]

puts [format "outline: engine %.3f x %.3f um, register file %.3f x %.3f um" $engine_width $engine_height $sram_width $sram_height]
puts [format "outline: width 2 x %.3f + %.3f channel + 2 x %.3f = %.3f um" $engine_width $column_channel $margin $die_width]
puts [format "outline: height %.1f x width = %.3f um = %.3f strip + 2 x %.3f + %.3f channel + %.3f" \
  $aspect $die_height $near_y $engine_height $row_channel [expr {$die_height - $far_y - $engine_height}]]
puts [format "outline: strip %.1f um of rows x %.3f um - %.1f um2 of register files = %.1f um2 free for cells" \
  $strip_rows $strip_width $sram_block $free_area]
puts [format "outline: %d cells, %.1f um2 x %.2f / %.1f um2 = %.1f%% utilization in the strip, planned %.0f%%, at most %.0f%%" \
  $cell_count $cell_area $growth $free_area [expr {100 * $strip_utilization}] [expr {100 * $utilization}] \
  [expr {100 * $utilization_limit}]]
puts [format "outline: die %.3f x %.3f um (1:%.3f), %.0f um2" \
  $die_width $die_height [expr {$die_height / $die_width}] [expr {$die_width * $die_height}]]
if {$strip_rows < $sram_rows} {
  utl::error FLW 62 [format "the strip has %.1f um of rows, and the register files need %.1f um" $strip_rows $sram_rows]
}
if {$strip_utilization > $utilization_limit} {
  utl::error FLW 69 [format "the strip's utilization is %.1f%%, over %.0f%%" [expr {100 * $strip_utilization}] \
    [expr {100 * $utilization_limit}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the engines
# place_macro puts each copy's pins on the tracks, mirrored ones included, so the
# channels are measured after it.
foreach slot [dict get $plan engines] {
  set name [dict get $slot instance]
  set x [expr {[dict get $slot column] eq "west" ? $margin : $die_width - $margin - $engine_width}]
  set y [expr {[dict get $slot row] eq "near" ? $near_y : $far_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $slot orient]
}

# Place the register files
# Each copy's pins face its own response port: copy 0 west (R0), copy 1 east (MY).
# Bank 1 of each copy stands at the centre, back to back with the other copy.
set centre [expr {$die_width / 2}]
set sram_y [grid_up [expr {$margin + $pin_access + $sram_halo}] $row_height]
set inner [expr {$sram_back_gap / 2}]
set outer [expr {$inner + $sram_width + $sram_pin_gap}]
foreach {slot x orientation} [list \
    01 [expr {$centre - $inner - $sram_width}] R0 \
    00 [expr {$centre - $outer - $sram_width}] R0 \
    11 [expr {$centre + $inner}] MY \
    10 [expr {$centre + $outer}] MY] {
  place_macro -macro_name [[dict get $sram_slots $slot] getName] -location [list [grid_down $x $site_width] $sram_y] \
    -orientation $orientation
}

foreach inst [concat [dict values $engines] $srams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-44s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
check_macros

# Measure the channels
proc engine_box {name} {
  return [[dict get $::engines $name] getBBox]
}
set column_gap [microns [expr {[[engine_box u_engine3] xMin] - [[engine_box u_engine0] xMax]}]]
set row_gap [microns [expr {[[engine_box u_engine1] yMin] - [[engine_box u_engine0] yMax]}]]
puts [format "channels: %.3f um between the columns, %.3f um between the rows" $column_gap $row_gap]
if {$column_gap > $channel_limit || $row_gap > $channel_limit} {
  utl::error FLW 63 "a channel is wider than $channel_limit um"
}

# Keep rows to the strip
# Channels carry wires only, so every row that reaches the engines' halo goes.
set strip_top [expr {[[engine_box u_engine0] yMin] - round($engine_halo * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed rows above the strip removed, [llength [$block getRows]] left"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

save_stage 1_macro_place
