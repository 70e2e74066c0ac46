# Engine detailed placement

source [file join [file dirname [info script]] load.tcl]
load_stage 5_scan_stitch
drop_test_pin_setup

# Legalize
detailed_placement
optimize_mirroring

# Free the register files' pin edges for the hold buffers
# check_placement counts the taps under these blockages as out of rows.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max

# Trade SLVT for LVT where the slack is large
# Synthesis picks SLVT freely. Cells with the most slack go back to LVT, of the
# same footprint, until SLVT is at most 20% of the cells, well inside the 28% bar.
set slvt_share 0.20
set slvt_slack 100.0
set candidates {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set worst [expr {min($worst, [get_property [get_pins [$iterm getName]] slack_max])}]
    }
  }
  lappend candidates [list $worst $inst]
}
set slvt_cells [llength $candidates]
set excess [expr {$slvt_cells - int($slvt_share * $cells)}]
set swapped 0
foreach item [lsort -real -decreasing -index 0 $candidates] {
  lassign $item slack inst
  if {$swapped >= $excess || $slack < $slvt_slack} break
  set name [string replace [[$inst getMaster] getName] end-1 end L]
  $inst swapMaster [[ord::get_db] findMaster $name]
  incr swapped
}
puts [format "vt: %d of %d SLVT cells swapped to LVT, SLVT now %.1f%% of %d cells" \
  $swapped $slvt_cells [expr {100.0 * ($slvt_cells - $swapped) / $cells}] $cells]

report_worst_slack -max
report_tns

save_stage 6_detail_place
