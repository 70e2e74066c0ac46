# Cell swaps at routing markers

# Read the markers of a detailed-route report
# Returns a list of {type layer x1 y1 x2 y2 nets}, in microns.
proc read_route_markers {report} {
  set markers {}
  if {![file exists $report] || [file size $report] == 0} {
    return $markers
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach block [lrange [regexp -all -inline -indices -line {^\s*violation type:.*$} $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  if {![info exists starts]} {
    return $markers
  }
  lappend starts [string length $text]
  foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set item [string range $text $start [expr {$next - 1}]]
    if {![regexp {violation type:\s*([^\n]*)} $item -> type] ||
        ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $item -> x1 y1 x2 y2 layer]} {
      utl::error FLW 120 "cannot read a marker of $report: [string trim $item]"
    }
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $item] {
      lappend nets [regsub -all {\\(.)} $name {\1}]
    }
    lappend markers [list [string trim $type] $layer $x1 $y1 $x2 $y2 $nets]
  }
  return $markers
}

# Swap the cell at each marker with a twin further along its row
# A marker that the router keeps through every iteration, and through clearing
# and routing its nets again, comes from fixed geometry at a pin: in the clean
# build at 5401a8d, the scan input of a response pin register beside the M3 pad
# of a VSS via stack from the M2 rail to the M5 strap. The cell of the marker's
# nets that lies nearest the marker changes places with the nearest cell of the
# same master and orientation in the same row, at least 1 um away and off the
# 5.4 um pitch of the M5 straps, so that its pins meet other shapes. Both stay
# legal, and the nets of both are routed again as changed nets.
proc swap_cells_at_markers {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set markers [read_route_markers $report]
  set swapped {}
  set used {}
  foreach marker $markers {
    lassign $marker type layer x1 y1 x2 y2 nets
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    set reach [expr {round(1.0 * $dbu)}]

    # Find the nearest cell of the marker's nets
    set cell ""
    set best ""
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $used [$inst getName]] >= 0} continue
        set box [$inst getBBox]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [expr {$dx + $dy}]
        if {$distance > $reach} continue
        if {$best eq "" || $distance < $best} {
          set cell $inst
          set best $distance
        }
      }
    }
    if {$cell eq ""} {
      puts "marker moves: no movable cell within 1 um of the $type marker on $layer at ($x1, $y1), left to the router"
      continue
    }

    # Find its twin in the row
    lassign [$cell getLocation] cell_x cell_y
    set twin ""
    set twin_dx ""
    foreach other [$block getInsts] {
      if {$other eq $cell || [$other getMaster] ne [$cell getMaster] || [$other getOrient] ne [$cell getOrient]} continue
      if {[$other getPlacementStatus] ne "PLACED" || [lsearch -exact $used [$other getName]] >= 0} continue
      lassign [$other getLocation] other_x other_y
      if {$other_y != $cell_y} continue
      set dx [expr {abs($other_x - $cell_x) / double($dbu)}]
      set phase [expr {fmod($dx, 5.4)}]
      if {$dx < 1.0 || $dx > 20.0 || $phase < 1.0 || $phase > 4.4} continue
      set near_marker 0
      foreach item $markers {
        lassign $item - - mx1 my1 mx2 my2
        set box [$other getBBox]
        if {[$box xMin] < ($mx2 + 2.0) * $dbu && [$box xMax] > ($mx1 - 2.0) * $dbu &&
            [$box yMin] < ($my2 + 2.0) * $dbu && [$box yMax] > ($my1 - 2.0) * $dbu} {
          set near_marker 1
        }
      }
      if {$near_marker} continue
      if {$twin eq "" || $dx < $twin_dx} {
        set twin $other
        set twin_dx $dx
      }
    }
    if {$twin eq ""} {
      puts "marker moves: [$cell getName] has no twin in its row for the $type marker on $layer at ($x1, $y1)"
      continue
    }

    # Swap the two
    lassign [$twin getLocation] twin_x twin_y
    $cell setLocation $twin_x $twin_y
    $twin setLocation $cell_x $cell_y
    lappend used [$cell getName] [$twin getName]
    lappend swapped [$cell getName] [$twin getName]
    puts [format "marker moves: %s (%s) and %s swapped, %.3f um apart, for the %s marker on %s at (%s, %s)" \
      [$cell getName] [[$cell getMaster] getName] [$twin getName] $twin_dx $type $layer $x1 $y1]
  }
  puts "marker moves: [expr {[llength $swapped] / 2}] swaps for [llength $markers] markers"
  return $swapped
}
