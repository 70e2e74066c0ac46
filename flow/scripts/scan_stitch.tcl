# Scan stitching by location

source [file join [file dirname [info script]] load.tcl]
load_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Sort the flops into their clock domains
set domain [flop_domains]
set domain_flops [dict create core_clk {} ring_clk {}]
dict for {inst port} $domain {
  if {![dict exists $domain_flops $port]} {
    utl::error FLW 20 "[$inst getName] is clocked from '$port', outside both scan domains"
  }
  dict lappend domain_flops $port $inst
}

# Keep synchronizer first stages off the chain ends
# The crossing check fails if a first stage drives a port.
set first_stages [first_stages $domain]
puts "scan: [llength $first_stages] synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# Order flops by location
# The domain is cut into vertical strips of equal count, one a chain. Each chain
# climbs the west half of its strip and comes back down the east half, so both
# ends are near the south edge and its ports. Within a half it sweeps rows of
# 2.16 um, alternating direction.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sweep {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $across $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Find the clock gate behind a flop, or "" for one clocked straight from the port
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Group a chain by clock gate
# A shift path between two gated branches, or between a branch and the free
# tree, crosses leaves whose arrivals differ by tens of picoseconds and needs
# hold buffers. Each gate's flops therefore stay together, in the order of
# their mean place along the sweep, and keep the sweep's order among themselves.
# Where the clock tree stage splits the gates over their flops (the top), a
# gate's flops are first cut by location into the same groups as its copies
# will drive. Whole gates made the top's chains sweep each skid six times, once
# an entry, with 2.5 times the scan wire.
set gate_cluster [expr {[info exists ::env(SCAN_GATE_CLUSTER)] ? $::env(SCAN_GATE_CLUSTER) : 0}]
set gate_groups [dict create]
if {$gate_cluster} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  set gated [dict create]
  foreach inst [dict keys $domain] {
    set gate [clock_gate $inst]
    if {$gate eq ""} continue
    lassign [centre $inst] x y
    dict lappend gated $gate [list $inst $x $y]
  }
  dict for {gate members} $gated {
    set groups [split_sinks $members $gate_cluster]
    foreach group $groups index [lsearch -all $groups *] {
      foreach member $group {
        dict set gate_groups [lindex $member 0] "$gate/$index"
      }
    }
  }
  puts "scan: flops of [dict size $gated] clock gates cut into groups of at most $gate_cluster"
}

proc gate_group {inst} {
  global gate_groups
  if {[dict exists $gate_groups $inst]} {
    return [dict get $gate_groups $inst]
  }
  return [clock_gate $inst]
}

proc group_by_gate {chain} {
  set ranks [dict create]
  set rank 0
  foreach inst $chain {
    dict lappend ranks [gate_group $inst] [list $rank $inst]
    incr rank
  }
  set groups {}
  dict for {gate members} $ranks {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / double([llength $members])}]
    lappend groups [list $mean $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $groups] {
    foreach item [lindex $group 1] {
      lappend ordered [lindex $item 1]
    }
  }
  return $ordered
}

proc order_chains {flops count band} {
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend chains [group_by_gate [concat [sweep [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [sweep [lrange $strip $half end] $band 0]]]
  }
  return $chains
}

set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set chains [concat [order_chains [dict get $domain_flops core_clk] 4 $band] \
  [order_chains [dict get $domain_flops ring_clk] 1 $band]]
set chain_domains {core_clk core_clk core_clk core_clk ring_clk}

# Move a first stage off the end of its chain
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {[lindex $chain $last] in $first_stages} {
    incr last -1
  }
  if {$last < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
  }
  lappend ordered $chain
}
set chains $ordered

# Find or make the buffer next to a scan port
# buffer_ports leaves a buffer on every port that has a load, so the chain joins
# it there. A port with none gets its own, placed at the pin for legalization.
proc port_buffer {bterm} {
  global block buffer_master
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  set name "scan_port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set old [$bterm getNet]
    $bterm disconnect
    set outer [odb::dbNet_create $block "${name}_port"]
    $bterm connect $outer
    [$buffer findITerm Y] connect $outer
    [$buffer findITerm A] connect $old
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give a flop output its own net if it has none
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Stitch the chains
# SDFH has only QN, so every stage inverts: a chain of odd length delivers its
# scan_in data inverted at scan_out.
set report_file [open $stage_dir/reports/scan_chains.rpt w]
set index 0
foreach chain $chains chain_domain $chain_domains {
  set in_buffer [port_buffer [$block findBTerm "scan_in\[$index\]"]]
  set previous [[$in_buffer findITerm Y] getNet]
  set length 0.0
  set last_point [centre $in_buffer]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst]
    set point [centre $inst]
    set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }

  set out_buffer [port_buffer [$block findBTerm "scan_out\[$index\]"]]
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }

  set crossings 0
  set last_gate [clock_gate [lindex $chain 0]]
  foreach inst [lrange $chain 1 end] {
    set gate [clock_gate $inst]
    if {$gate ne $last_gate} {
      incr crossings
    }
    set last_gate $gate
  }
  set inverted [expr {[llength $chain] % 2 ? "inverted" : "true"}]
  set microns [expr {$length / [$block getDbUnitsPerMicron]}]
  puts [format "scan: chain %d %s, %d flops, %.0f um, %d changes of clock gate, scan_out %s" $index $chain_domain \
    [llength $chain] $microns $crossings $inverted]
  puts $report_file [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d flops %s" $index $chain_domain $index $index [llength $chain] $inverted]
  foreach inst $chain {
    puts $report_file "  [$inst getName]"
  }
  incr index
}
close $report_file
global_connect

# Check every scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 21 "[$inst getName] was left out of the chains"
  }
}

save_stage 5_scan_stitch
