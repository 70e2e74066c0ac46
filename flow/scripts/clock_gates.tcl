# Clock gate splitting

# Split the large clock gates over their sinks
# The tree builder balances each gate's branch as one macro sink, so a gate
# that drives some 270 flops through three levels of its own set the latency of
# the whole tree, and the free registers were padded to match. Each such gate
# is copied once for every 40 or so of its flops, cut by location, and every
# copy stands at the middle of its flops, so that it drives them like a leaf.
# The copies take the same clock, enable and test enable, and all are ICGx4.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc split_clock_gates {gate_sinks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set gate_master [$db findMaster ICGx4_ASAP7_75t_R]
  set copies 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $gate} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] <= $gate_sinks} continue
    set groups [split_sinks $sinks $gate_sinks]
    $gate swapMaster $gate_master
    foreach group $groups index [lsearch -all $groups *] {
      if {$index == 0} {
        set cell $gate
      } else {
        set name "clock_gate_copy_$copies"
        incr copies
        set cell [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK ENA SE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$cell findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    puts "cts: [$gate getName] split into [llength $groups] gates over [llength $sinks] flops"
  }
  global_connect
  detailed_placement
  puts "cts: $copies clock gate copies added"
}
