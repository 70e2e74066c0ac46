# Engine timing at placement

source [file join [file dirname [info script]] load.tcl]
load_stage 6_detail_place
drop_test_pin_setup
estimate_parasitics -placement

set block [ord::get_db_block]
set report [file join $stage_dir reports timing.rpt]

# Summarize setup at the slow corner
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set summary [format "setup at SS, 5%% OCV, 10%% on register files: WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
puts "timing: $summary"

# Count cells by flavour
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set shares [format "cells: %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $shares

# List the worst paths with their logic depth
# Buffers and inverters are counted apart, so the depth is the logic that the RTL sets.
set clock_sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
proc list_paths {channel title path_ends} {
  global clock_sources
  puts $channel "$title"
  puts $channel [format "  %-8s %-6s %-6s %-56s %s" slack levels bufinv startpoint endpoint]
  foreach path_end [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $path_ends] {
    set levels 0
    set buffers 0
    set pins [[$path_end path] pins]
    foreach pin $pins {
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set cell [get_property [$pin instance] ref_name]
      if {[regexp {^(SDFH|DFF|fakeregfile|ICG)} $cell]} continue
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
      } else {
        incr levels
      }
    }
    set start [get_full_name [lindex $pins end]]
    if {$start in $clock_sources} {
      set start [get_full_name [lindex $pins end-1]]
    }
    puts $channel [format "  %-8.1f %-6d %-6d %-56s %s" [sta::time_sta_ui [$path_end slack]] $levels $buffers \
      $start [get_full_name [$path_end pin]]]
  }
  puts $channel ""
}

set channel [open $report w]
puts $channel $summary
puts $channel $shares
puts $channel ""
list_paths $channel "Worst endpoints" \
  [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
list_paths $channel "Worst paths from inputs" \
  [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
list_paths $channel "Worst paths to outputs" \
  [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -through [get_pins -hierarchical */rdata_out*] -digits 1 >> $report
puts "timing: worst paths in $report"
