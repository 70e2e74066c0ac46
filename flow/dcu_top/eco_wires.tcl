# Wires of the nets as the ECO leaves them

# Time every net on the wire it will have
# read_spef replaces every net's parasitics, and a net that the file does not
# hold is left with no wire at all; the resizer estimates a net from
# placement only when it tries a change on it. In the clean build at 99edc6a
# the ECO read +17.5 ps at SS after its repair while the finish stage's
# extraction read -81.4 ps: u_distributor/net8349, a skid-to-distributor net
# with a buffer added at its far end, was timed with no wire (32.1 fF
# extracted, 131 ps of wire delay to its first load).
# So after each repair step the SPEF file is written again for this session:
# a net whose pins are those it had as routed (the same cells and pins, some
# resized or moved by legalization) keeps its extracted wire, since it is
# laid again along its first global route (eco_guides.tcl); every other net
# that the ECO made or changed is estimated from placement. Returns the names
# of the nets that were estimated.
proc read_eco_wires {block pins_before spef copy} {
  # The nets to estimate
  set estimated [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set now [net_pins_of $net]
    if {![dict exists $pins_before $name]} {
      dict set estimated $name 1
      continue
    }
    set before [dict get $pins_before $name]
    if {$before eq $now} continue
    if {[lsort [lmap item $before {lrange $item 0 1}]] ne [lsort [lmap item $now {lrange $item 0 1}]]} {
      dict set estimated $name 1
    }
  }

  # The placement estimate of every net, in SPEF form
  # estimate_parasitics writes one file per corner, named after it.
  set estimate_base [file rootname $copy]_estimate
  estimate_parasitics -placement -spef_file $estimate_base.spef
  set estimate_file ${estimate_base}_[lindex $::corners 0].spef

  # Those nets' sections of the estimate, with the name map applied
  set in [open $estimate_file]
  set names [dict create]
  set sections {}
  set in_map 0
  set keep 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set in_map 0
      set index [lindex [split $line] 1]
      set keep [expr {[dict exists $names $index] && [dict exists $estimated [dict get $names $index]]}]
    } elseif {$in_map} {
      if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
        dict set names *$index $name
      } elseif {[string match {\*PORTS*} $line]} {
        set in_map 0
      }
      continue
    }
    if {$keep} {
      set mapped ""
      set rest $line
      while {[regexp -indices {\*[0-9]+} $rest span]} {
        lassign $span first last
        set token [string range $rest $first $last]
        append mapped [string range $rest 0 [expr {$first - 1}]]
        append mapped [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
        set rest [string range $rest [expr {$last + 1}] end]
      }
      lappend sections $mapped$rest
      if {[string match {\*END*} $line]} {
        set keep 0
      }
    }
  }
  close $in
  foreach corner $::corners {
    file delete ${estimate_base}_$corner.spef
  }

  # The extraction without those nets, and the estimated sections after it
  set in [open $spef]
  set out [open $copy w]
  set left_out [dict create]
  set skip 0
  set in_map 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set in_map 0
      if {[dict exists $left_out [lindex [split $line] 1]]} {
        set skip 1
        continue
      }
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $estimated $name]} {
        dict set left_out $index 1
      }
    } elseif {$in_map && [string match {\*PORTS*} $line]} {
      set in_map 0
    }
    puts $out $line
  }
  close $in
  puts $out [join $sections \n]
  close $out

  foreach corner $::corners {
    read_spef -corner $corner $copy
  }
  puts "eco wires: [dict size $estimated] nets estimated from placement, the rest as extracted"
  return [dict keys $estimated]
}
