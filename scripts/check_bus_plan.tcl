# Bus plan check

package require json

# Pick the databases
# TOP_DB, ENGINE_DB and BUS_PLAN name others, for instance scratch copies.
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
set engine_file [pick ENGINE_DB {build/dcu_engine/final.odb build/dcu_engine/6_detail_place.odb}]
set plan_file [pick BUS_PLAN {flow/dcu_top/bus_plan.json}]

set passed 0
set failed 0
set unchecked {}
proc verdict {name problems detail} {
  if {![llength $problems]} {
    incr ::passed
    puts "bus plan: PASS $name, $detail"
  } else {
    incr ::failed
    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
      lappend shown "and [expr {[llength $problems] - 5}] more"
    }
    puts "bus plan: FAIL $name, [join $shown "; "]"
  }
}

proc stop {message} {
  puts "bus plan: FAIL, $message"
  exit 1
}

proc open_block {path} {
  if {![file exists $path]} {
    stop "$path not found"
  }
  puts "bus plan: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  return [$chip getBlock]
}

# Read the plan and the databases
if {![file exists $plan_file]} {
  stop "$plan_file not found"
}
set channel [open $plan_file]
set plan [json::json2dict [read $channel]]
close $channel
set top [open_block $top_file]
set engine [open_block $engine_file]
set dbu [$top getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Name cells by their kind
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_engine {inst} {
  return [expr {[[$inst getMaster] getName] eq "dcu_engine"}]
}

# Test whether an instance lies under a hierarchy
# "top" is the top level itself, and a generate scope ends with a dot.
proc under {inst scope} {
  set name [plain [$inst getName]]
  if {$scope eq "top"} {
    return [expr {[string first / $name] < 0}]
  }
  set length [string length $scope]
  return [expr {[string equal -length $length $name $scope] && [string index $name $length] in {/ .}}]
}

# Follow a net forward to its endpoints
# Through repeaters alone (wire), or through combinational cells as well (logic),
# at most depth of them when a depth is given. An endpoint is {kind object}: a
# register, engine or macro iterm, a top output port, or the input of a logic cell
# that the walk may not pass.
proc forward {net mode {depth -1}} {
  set seen [dict create]
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_engine $inst]} {
        lappend found [list engine $iterm]
        continue
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list macro $iterm]
        continue
      } elseif {[is_register $inst]} {
        lappend found [list register $iterm]
        continue
      }
      set next $level
      if {![is_repeater $inst]} {
        incr next
        if {$mode eq "wire" || ($depth >= 0 && $next > $depth)} {
          lappend found [list logic $iterm]
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    }
  }
  return $found
}

# Follow a net back through repeaters to its driver
proc backward {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none $net]
    }
    set inst [$driver getInst]
    if {[is_engine $inst]} {
      return [list engine $driver]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list macro $driver]
    }
    if {[is_register $inst]} {
      return [list register $driver]
    }
    if {![is_repeater $inst]} {
      return [list logic $driver]
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return [list none $net]
}

proc describe {endpoint} {
  lassign $endpoint kind object
  if {$kind eq "port"} {
    return "port [$object getName]"
  }
  if {$kind eq "none"} {
    return "nothing"
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# Expand a bus range in the order written
proc expand {entry} {
  if {![regexp {^(.*)\[(\d+):(\d+)\]$} $entry -> name first last]} {
    return [list $entry]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Match names against a glob, taking brackets literally
# A bare bus name stands for all of its bits.
proc matching {names pattern} {
  set found [lsearch -all -inline -glob $names [string map {[ \\[ ] \\]} $pattern]]
  if {![llength $found]} {
    set found [lsearch -all -inline -glob $names [string map {[ \\[ ] \\]} $pattern]\\\[*\\\]]
  }
  return $found
}

set port_names [lmap bterm [$top getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
set engine_pin_names [lmap mterm [[[$top findInst u_engine0] getMaster] getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]

# Locate the engines
set engines {}
set near_engines {}
foreach slot [dict get $plan engines] {
  set name [dict get $slot instance]
  set inst [$top findInst $name]
  if {$inst eq "NULL" || ![is_engine $inst]} {
    stop "$name is not an engine in $top_file"
  }
  lappend engines $name
  dict set engine_box $name [$inst getBBox]
  if {[dict get $slot row] eq "near"} {
    lappend near_engines $name
  }
}
set strip_top [tcl::mathfunc::min {*}[lmap name $engines {[dict get $engine_box $name] yMin}]]

# Check the pin groups
set problems {}
set expected {}
set group_of [dict create]
foreach group [dict get $plan pin_groups] {
  set group_name [dict get $group name]
  set names {}
  foreach entry [dict get $group ports] {
    foreach name [expand $entry] {
      if {$name ni $port_names} {
        lappend problems "group $group_name names $name, which is not a port"
      } elseif {[dict exists $group_of $name]} {
        lappend problems "$name is in groups [dict get $group_of $name] and $group_name"
      } else {
        dict set group_of $name $group_name
        lappend names $name
      }
    }
  }

  # Order a group that follows an engine by that engine's pins along the edge
  if {[dict exists $group follow]} {
    set follow [$top findInst [dict get $group follow]]
    if {$follow eq "NULL"} {
      lappend problems "group $group_name follows [dict get $group follow], which is not an instance"
      continue
    }
    set keyed {}
    foreach name $names {
      regsub {^eg\d_} $name eg_ engine_pin
      set iterm [$follow findITerm $engine_pin]
      if {$iterm eq "NULL"} {
        lappend problems "$name has no pin $engine_pin on [dict get $group follow]"
        continue
      }
      set box [$iterm getBBox]
      lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
    set names [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  }
  lappend expected {*}$names
}
foreach name $port_names {
  if {![dict exists $group_of $name]} {
    lappend problems "port $name is in no pin group"
  }
}
verdict groups $problems "[llength $port_names] ports in [llength [dict get $plan pin_groups]] groups"

# Check the edge and layers of every pin
set edge [dict get $plan pin_edge]
set layers [dict get $plan pin_layers]
set die [$top getDieArea]
set problems {}
set placed {}
set layer_count [dict create]
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  dict incr layer_count $layer
  set on_edge [switch $edge {
    south {expr {[$box yMin] == [$die yMin]}}
    north {expr {[$box yMax] == [$die yMax]}}
    west {expr {[$box xMin] == [$die xMin]}}
    east {expr {[$box xMax] == [$die xMax]}}
    default {stop "pin edge $edge is not one of south, north, west, east"}
  }]
  if {!$on_edge} {
    lappend problems "$name is not on the $edge edge"
  }
  if {$layer ni $layers} {
    lappend problems "$name is on $layer"
  }
  dict set pin_box $name $box
  dict set pin_layer $name $layer
  if {$edge in {south north}} {
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  } else {
    lappend placed [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
}
verdict edge $problems "[llength $placed] pins on the $edge edge, [join [lmap {layer count} $layer_count {list $layer $count}] ", "]"

# Check the order along the edge
# Slots are spread evenly over the core's side, west to east or south to north,
# in the plan's order. A pin may sit up to two tracks of its layer off its slot,
# plus half a track of rounding, so neighbours on other layers can trade places
# by a few nanometres. Anything further is out of order.
set core [$top getCoreArea]
set horizontal [expr {$edge in {south north}}]
set first [expr {$horizontal ? [$core xMin] : [$core yMin]}]
set span [expr {$horizontal ? [$core dx] : [$core dy]}]
set problems {}
if {[llength $expected] != [llength $placed]} {
  lappend problems "the plan orders [llength $expected] pins and [llength $placed] are placed"
} else {
  set slot [expr {double($span) / [llength $expected]}]
  set positions [dict create]
  foreach item $placed {
    dict set positions [lindex $item 1] [lindex $item 0]
  }
  set largest 0.0
  set swaps 0
  set index 0
  set last -1
  foreach name $expected {
    set layer [dict get $pin_layer $name]
    if {![info exists pitch($layer)]} {
      set grid [$top findTrackGrid [[$top getTech] findLayer $layer]]
      set pitch($layer) [lindex [expr {$horizontal ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] 2]
    }
    set offset [expr {[dict get $positions $name] - ($first + ($index + 0.5) * $slot)}]
    set largest [expr {max($largest, abs($offset))}]
    if {abs($offset) > 2.5 * $pitch($layer)} {
      lappend problems [format "%s is %.3f um from slot %d" $name [microns $offset] $index]
    }
    if {[dict get $positions $name] < $last} {
      incr swaps
    }
    set last [dict get $positions $name]
    incr index
  }
}
verdict order $problems [format "%d pins within 2.5 tracks of their slots, at most %.3f um off, %d neighbours traded" \
  [llength $expected] [microns $largest] $swaps]

# Resolve the points of a bus
# A point is "pins GLOB ...", "u_engineN GLOB" or a register stage "SCOPE text".
proc point_pins {text} {
  if {![regexp {^pins (.*)$} $text -> globs]} {
    return {}
  }
  set names {}
  foreach glob [split [lindex [split $globs ,] 0]] {
    if {$glob eq ""} continue
    set found [matching $::port_names $glob]
    if {![llength $found]} {
      stop "'$text' names $glob, which matches no port"
    }
    lappend names {*}$found
  }
  return $names
}

# List the engine pins that a bus claims, as {engine pin}
# Ring stations take the ring pins, and every engine takes what no other bus does.
proc bus_engine_pins {bus} {
  set terminals {}
  foreach text [concat [list [dict get $bus from] [dict get $bus to]] [dict get $bus stations]] {
    if {[regexp {^(u_engine\d+) (\S+)$} $text -> name glob]} {
      foreach pin [matching $::engine_pin_names $glob] {
        lappend terminals [list $name $pin]
      }
    } elseif {[regexp {^(u_engine\d+)$} $text -> name]} {
      foreach end [list [dict get $bus from] [dict get $bus to]] {
        if {![regexp {^pins (.*)$} $end -> globs]} continue
        foreach glob [split $globs] {
          foreach pin [matching $::engine_pin_names $glob] {
            lappend terminals [list $name $pin]
          }
        }
      }
    }
  }
  return [lsort -unique $terminals]
}

set claimed [dict create]
foreach bus [dict get $plan buses] {
  foreach terminal [bus_engine_pins $bus] {
    dict set claimed $terminal [dict get $bus name]
  }
}
foreach bus [dict get $plan buses] {
  set terminals [bus_engine_pins $bus]
  if {[dict get $bus to] eq "every engine"} {
    foreach name $engines {
      foreach pin $engine_pin_names {
        if {![dict exists $claimed [list $name $pin]]} {
          lappend terminals [list $name $pin]
        }
      }
    }
  }
  dict set bus_terminals [dict get $bus name] $terminals
}

# Check the register stations of one bus
# Each phrase of the plan maps onto a test of where its registers stand. A phrase
# that fits none of them fails, so a new kind of station needs a rule here.
# A register at a pin may have two gates in front of it, for a synchronous reset
# and an enable or credit, and nothing more.
set gate_depth 2

# Test whether a register belongs to a scope
# The flow splits large clock gates into copies at the top level, so a clock
# gate belongs to the scope whose registers it alone clocks. Its latch holds the
# enable at the clock edge as a register would.
proc of_scope {inst scope} {
  if {[under $inst $scope]} {
    return 1
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach endpoint [forward [$iterm getNet] wire] {
      lassign $endpoint kind object
      if {$kind ne "register" || ![under [$object getInst] $scope]} {
        return 0
      }
      incr clocked
    }
  }
  return [expr {$clocked > 0}]
}

proc registers_in {endpoints scope} {
  set found {}
  foreach endpoint $endpoints {
    lassign $endpoint kind object
    if {$kind eq "register" && [of_scope [$object getInst] $scope]} {
      lappend found [$object getInst]
    }
  }
  return [lsort -unique $found]
}

proc strays {endpoints scope} {
  set found {}
  foreach endpoint $endpoints {
    lassign $endpoint kind object
    if {$kind ne "register" || ![of_scope [$object getInst] $scope]} {
      lappend found [describe $endpoint]
    }
  }
  return $found
}

# Test whether a driver is a gate of a scope fed by its registers alone
# The plan names such pins in a bus's "gated" list.
proc gated_by {driver scope} {
  lassign $driver kind object
  if {$kind ne "logic" || ![under [$object getInst] $scope]} {
    return 0
  }
  set inputs 0
  foreach iterm [[$object getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} {
      return 0
    }
    lassign [backward [$iterm getNet]] input_kind input_object
    if {$input_kind ne "register" || ![under [$input_object getInst] $scope]} {
      return 0
    }
    incr inputs
  }
  return [expr {$inputs > 0}]
}

proc outside_strip {insts} {
  return [lmap inst $insts {expr {[[$inst getBBox] yMax] > $::strip_top ? [plain [$inst getName]] : [continue]}}]
}

proc engine_ports {glob} {
  set found {}
  foreach bterm [$::engine getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match [string map {[ \\[ ] \\]} $glob] [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc bus_stations {bus} {
  global top engine engines gate_depth
  set problems {}
  set notes {}
  set pins [concat [point_pins [dict get $bus from]] [point_pins [dict get $bus to]]]
  set inputs [lmap name $pins {expr {[[$top findBTerm $name] getIoType] eq "INPUT" ? $name : [continue]}}]
  set outputs [lmap name $pins {expr {[[$top findBTerm $name] getIoType] eq "OUTPUT" ? $name : [continue]}}]
  set stations [dict get $bus stations]
  set previous ""
  set pin_registers {}
  foreach station $stations {
    if {[regexp {^(\S+) pin register$} $station -> scope]} {
      # Every input pin goes first into a register of the scope
      set registers {}
      foreach name $inputs {
        set endpoints [forward [[$top findBTerm $name] getNet] logic $gate_depth]
        lappend registers {*}[registers_in $endpoints $scope]
        foreach stray [strays $endpoints $scope] {
          lappend problems "$name reaches $stray before $scope"
        }
      }
      set pin_registers [lsort -unique $registers]
      lappend notes "[llength $pin_registers] pin registers in $scope"
      lappend problems {*}[lmap name [outside_strip $pin_registers] {expr {"$name is outside the strip"}}]
    } elseif {[regexp {^(\S+) lookup stage$} $station -> scope]} {
      # A second stage of the scope follows its pin register
      set next {}
      foreach inst $pin_registers {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next {*}[registers_in [forward [$iterm getNet] logic] $scope]
          }
        }
      }
      set stage [lmap inst [lsort -unique $next] {expr {$inst in $pin_registers ? [continue] : $inst}}]
      if {![llength $stage]} {
        lappend problems "no register of $scope follows its pin register"
      }
      lappend notes "[llength $stage] lookup registers in $scope"
    } elseif {[regexp {^(\S+) bus register$} $station -> scope]} {
      # Every engine input of the bus comes straight from a register of the scope
      set count 0
      foreach terminal [dict get $::bus_terminals [dict get $bus name]] {
        lassign $terminal name pin
        set iterm [[$top findInst $name] findITerm $pin]
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set driver [backward [$iterm getNet]]
        if {[lindex $driver 0] ne "register" || ![under [[lindex $driver 1] getInst] $scope]} {
          lappend problems "$name/$pin is driven by [describe $driver], not a register of $scope"
        } else {
          incr count
          lappend problems {*}[lmap cell [outside_strip [list [[lindex $driver 1] getInst]]] {expr {"$cell is outside the strip"}}]
        }
      }
      lappend notes "$count engine inputs from $scope"
    } elseif {[regexp {^(u_engine\d+) (pin flops|egress register)$} $station -> name kind]} {
      # Checked in the engine's own database, as every copy is the same
      set glob [lindex [regexp -inline {^u_engine\d+ (\S+)$} [expr {[string match "$name *" [dict get $bus to]] ? [dict get $bus to] : [dict get $bus from]}]] 1]
      set direction [expr {$kind eq "pin flops" ? "INPUT" : "OUTPUT"}]
      set count 0
      foreach bterm [engine_ports $glob] {
        if {[$bterm getIoType] ne $direction} continue
        incr count
        if {$direction eq "INPUT"} {
          foreach endpoint [forward [$bterm getNet] logic $gate_depth] {
            if {[lindex $endpoint 0] ne "register"} {
              lappend problems "engine [$bterm getName] reaches [describe $endpoint] before a register"
            }
          }
        } else {
          set driver [backward [$bterm getNet]]
          if {[lindex $driver 0] ne "register"} {
            lappend problems "engine [$bterm getName] is driven by [describe $driver], not a register"
          }
        }
      }
      if {!$count} {
        lappend problems "the engine has no [string tolower $direction] matching $glob"
      }
      lappend notes "$count engine $kind"
    } elseif {[regexp {^(\S+) distribution stage$} $station -> scope]} {
      # Every engine reset comes straight from a register of the scope
      foreach name $engines {
        foreach pin {core_rst_n ring_rst_n} {
          set driver [backward [[[$top findInst $name] findITerm $pin] getNet]]
          if {[lindex $driver 0] ne "register" || ![under [[lindex $driver 1] getInst] $scope]} {
            lappend problems "$name/$pin is driven by [describe $driver], not a register of $scope"
          }
        }
      }
      lappend notes "[expr {2 * [llength $engines]}] engine resets from $scope"
    } elseif {$station eq "top entry register"} {
      # Every input pin goes first into a register of the top level itself
      set registers {}
      foreach name $inputs {
        set endpoints [forward [[$top findBTerm $name] getNet] logic $gate_depth]
        lappend registers {*}[registers_in $endpoints top]
        foreach stray [strays $endpoints top] {
          lappend problems "$name reaches $stray before an entry register"
        }
      }
      set pin_registers [lsort -unique $registers]
      lappend notes "[llength $pin_registers] entry registers"
    } elseif {$station eq "top exit register"} {
      # Every output pin comes straight from a register of the top level itself
      foreach name $outputs {
        set driver [backward [[$top findBTerm $name] getNet]]
        if {[lindex $driver 0] ne "register" || ![under [[lindex $driver 1] getInst] top]} {
          lappend problems "$name is driven by [describe $driver], not a top register"
        }
      }
      if {[string match u_engine* $previous]} {
        foreach terminal [dict get $::bus_terminals [dict get $bus name]] {
          lassign $terminal name pin
          set iterm [[$top findInst $name] findITerm $pin]
          if {$name ne $previous || [$iterm getIoType] ne "OUTPUT"} continue
          foreach stray [strays [forward [$iterm getNet] logic $gate_depth] top] {
            lappend problems "$name/$pin reaches $stray before an exit register"
          }
        }
      }
      lappend notes "[llength $outputs] exit registers"
    } elseif {[regexp {^(u_engine\d+)$} $station -> name]} {
      # A ring node: its inputs come straight from the station before
      set count 0
      foreach terminal [dict get $::bus_terminals [dict get $bus name]] {
        lassign $terminal engine_name pin
        if {$engine_name ne $name} continue
        set iterm [[$top findInst $name] findITerm $pin]
        if {[$iterm getIoType] ne "INPUT"} continue
        set driver [backward [$iterm getNet]]
        lassign $driver kind object
        if {[string match u_engine* $previous]} {
          set ok [expr {$kind eq "engine" && [plain [[$object getInst] getName]] eq $previous}]
        } else {
          set ok [expr {$kind eq "register" && [under [$object getInst] $previous]}]
        }
        if {!$ok} {
          lappend problems "$name/$pin is driven by [describe $driver], not by $previous"
        }
        incr count
      }
      if {!$count} {
        lappend problems "no input of $name belongs to the bus"
      }
    } elseif {[regexp {^(u_\S+)$} $station -> scope]} {
      # A station of the strip: the engine before it sends the bus into its
      # registers, and the bus pins after it are driven from them. Without either,
      # its registers must follow the stage before.
      set count 0
      if {[string match u_engine* $previous]} {
        foreach terminal [dict get $::bus_terminals [dict get $bus name]] {
          lassign $terminal name pin
          set iterm [[$top findInst $name] findITerm $pin]
          if {$name ne $previous || [$iterm getNet] eq "NULL"} continue
          if {[$iterm getIoType] eq "OUTPUT"} {
            foreach stray [strays [forward [$iterm getNet] logic $gate_depth] $scope] {
              lappend problems "$name/$pin reaches $stray, not a register of $scope"
            }
          } else {
            set driver [backward [$iterm getNet]]
            set gated [expr {[dict exists $bus gated] && $pin in [dict get $bus gated]}]
            if {$gated && [gated_by $driver $scope]} {
              lappend notes "$name/$pin from a gate of $scope registers"
            } elseif {[lindex $driver 0] ne "register" || ![under [[lindex $driver 1] getInst] $scope]} {
              lappend problems "$name/$pin is driven by [describe $driver], not a register of $scope"
            }
          }
          incr count
        }
      }
      if {$station eq [lindex $stations end]} {
        foreach name $outputs {
          set driver [backward [[$top findBTerm $name] getNet]]
          if {[lindex $driver 0] ne "register" || ![under [[lindex $driver 1] getInst] $scope]} {
            lappend problems "$name is driven by [describe $driver], not a register of $scope"
          }
          incr count
        }
      }
      if {!$count} {
        set next {}
        foreach inst $pin_registers {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend next {*}[registers_in [forward [$iterm getNet] logic] $scope]
            }
          }
        }
        set count [llength [lsort -unique $next]]
        if {!$count} {
          lappend problems "no register of $scope follows the stage before"
        }
      }
      lappend notes "$count ends at $scope"
    } else {
      lappend problems "cannot tell how to check the station '$station'"
    }
    set previous [lindex $station 0]
  }

  # The bus ends in the register stage it names
  set destination [dict get $bus to]
  if {[regexp {^(u_\w+)$} $destination -> scope] && [llength $pin_registers]} {
    set next {}
    foreach inst $pin_registers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next {*}[registers_in [forward [$iterm getNet] logic] $scope]
        }
      }
    }
    if {![llength $next] && ![string equal -length [string length $scope] [lindex $stations 0] $scope]} {
      lappend problems "the stations do not reach $scope"
    }
  }
  return [list $problems $notes]
}

foreach bus [dict get $plan buses] {
  lassign [bus_stations $bus] problems notes
  verdict "stations of [dict get $bus name]" $problems [join $notes ", "]
}

# Check for feedthroughs
# The engine passes nothing from an input to an output without a register, and at
# the top a wire joins two engines only as a ring link or a shared clock, scan
# enable or test mode.
set problems {}
foreach bterm [$engine getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach endpoint [forward [$bterm getNet] logic] {
    if {[lindex $endpoint 0] eq "port"} {
      lappend problems "engine [$bterm getName] reaches [describe $endpoint] without a register"
    }
  }
}
set ring_order {}
foreach bus [dict get $plan buses] {
  foreach station [dict get $bus stations] {
    if {[string match ring_* [lindex [point_pins [dict get $bus from]] 0]] && [regexp {^u_engine\d+$} $station]} {
      lappend ring_order $station
    }
  }
}
set shared {core_clk ring_clk scan_en test_mode}
set links 0
foreach name $engines {
  foreach iterm [[$top findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set endpoints [forward [$iterm getNet] wire]
    } else {
      set driver [backward [$iterm getNet]]
      set endpoints [expr {[lindex $driver 0] eq "engine" ? [list $driver] : {}}]
    }
    foreach endpoint $endpoints {
      lassign $endpoint kind object
      if {$kind ne "engine"} continue
      set other [plain [[$object getInst] getName]]
      set other_pin [[$object getMTerm] getName]
      if {$other eq $name} {
        lappend problems "$name/$pin is wired to its own $other_pin"
        continue
      }
      if {$pin in $shared && $other_pin eq $pin} continue
      set from [expr {[$iterm getIoType] eq "OUTPUT" ? $name : $other}]
      set to [expr {[$iterm getIoType] eq "OUTPUT" ? $other : $name}]
      set step [expr {[lsearch -exact $ring_order $to] - [lsearch -exact $ring_order $from]}]
      if {$step == 1 && [string match ring_* $pin] && [string map {_in_ _out_} $pin] eq [string map {_in_ _out_} $other_pin]} {
        incr links
        continue
      }
      lappend problems "$name/$pin is wired to $other/$other_pin"
    }
  }
}
verdict feedthroughs $problems "no engine input reaches an output without a register, [expr {$links / 2}] ring link wires between engines"

# List the top nets of a bus
# The wires between the bus's pins or engine pins and the first cell that is not a repeater.
proc chain_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $nets} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} continue
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $nets
}

proc bus_nets {bus} {
  global top
  set nets {}
  foreach name [concat [point_pins [dict get $bus from]] [point_pins [dict get $bus to]]] {
    set net [[$top findBTerm $name] getNet]
    if {$net ne "NULL"} {
      lappend nets {*}[chain_nets $net]
    }
  }
  foreach terminal [dict get $::bus_terminals [dict get $bus name]] {
    lassign $terminal name pin
    set net [[[$top findInst $name] findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets {*}[chain_nets $net]
    }
  }
  return [lsort -unique $nets]
}

# Count the repeaters on each bus
# The plan asks for none along a route. Repair buffers at the end of a far
# engine's route are expected until the floorplan changes, so the count is shown
# and not judged.
set repeater_counts {}
foreach bus [dict get $plan buses] {
  set repeaters {}
  foreach net [bus_nets $bus] {
    foreach iterm [$net getITerms] {
      if {[is_repeater [$iterm getInst]] && [$iterm isOutputSignal]} {
        lappend repeaters [$iterm getInst]
      }
    }
  }
  lappend repeater_counts "[dict get $bus name] [llength [lsort -unique $repeaters]]"
}
puts "bus plan: repeaters on the bus wires (plan 0, port buffers and repair included, not judged): [join $repeater_counts ", "]"

# Check the routed layers
# A strip route keeps every segment on the plan's layers and off the engines, except
# where it meets a pin on another layer. A route over an engine keeps every
# segment above that engine on the plan's layers, except in the turn band under
# the engine's north edge, and must have one there. A route partly over an
# engine may cross it on the same terms but need not.
set routed 0
foreach net [$top getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  lappend unchecked "routed layers (the database has no signal wires)"
} else {
  set tolerance [expr {round(1.0 * $dbu)}]
  set turn_band [expr {[dict exists $plan turn_band_um] ? round([dict get $plan turn_band_um] * $dbu) : 0}]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach bus [dict get $plan buses] {
    set bus_layers [dict get $bus layers]
    set route [dict get $bus route]
    set partly [regexp -all -inline {partly over u_engine\d+} $route]
    set partly [lmap item $partly {lindex $item end}]
    set over [lmap name [regexp -all -inline {u_engine\d+} [regsub -all {,} $route " "]] {expr {$name in $partly ? [continue] : $name}}]
    if {[string match "*over the near engines*" $route]} {
      lappend over {*}$near_engines
    }
    set in_strip [string match *strip* $route]
    set pin_shapes {}
    foreach name [concat [point_pins [dict get $bus from]] [point_pins [dict get $bus to]]] {
      lappend pin_shapes [list [dict get $pin_layer $name] [dict get $pin_box $name]]
    }
    set problems {}
    set segments 0
    set over_segments [dict create]
    foreach net [bus_nets $bus] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        lappend problems "[plain [$net getName]] is not routed"
        continue
      }
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} continue
          incr segments
          set layer [[$shape getTechLayer] getName]
          set x1 [$shape xMin]
          set y1 [$shape yMin]
          set x2 [$shape xMax]
          set y2 [$shape yMax]

          # Find the engines the segment runs over
          set above {}
          foreach name $engines {
            set box [dict get $engine_box $name]
            if {$x1 < [$box xMax] - $tolerance && $x2 > [$box xMin] + $tolerance
                && $y1 < [$box yMax] - $tolerance && $y2 > [$box yMin] + $tolerance} {
              lappend above $name
            }
          }

          # Allow a pin's own layer where the segment meets it
          set at_pin 0
          foreach item $pin_shapes {
            lassign $item pin_layer_name box
            if {$layer eq $pin_layer_name && $x1 <= [$box xMax] + $tolerance && $x2 >= [$box xMin] - $tolerance
                && $y1 <= [$box yMax] + $tolerance && $y2 >= [$box yMin] - $tolerance} {
              set at_pin 1
            }
          }

          set where [format "(%.2f, %.2f)" [microns $x1] [microns $y1]]
          foreach name $above {
            if {$name in $over || $name in $partly} {
              dict incr over_segments $name
              set in_turn [expr {$y1 >= [[dict get $engine_box $name] yMax] - $turn_band}]
              if {$layer ni $bus_layers && !$in_turn} {
                lappend problems "[plain [$net getName]] runs over $name on $layer at $where"
              }
            } else {
              lappend problems "[plain [$net getName]] runs over $name, which the route does not cross, at $where"
            }
          }
          if {$in_strip && ![llength $above] && $layer ni $bus_layers && !$at_pin} {
            lappend problems "[plain [$net getName]] has a segment on $layer at $where"
          }
        }
      }
    }
    foreach name $over {
      if {![dict exists $over_segments $name]} {
        lappend problems "nothing of the bus runs over $name"
      }
    }
    verdict "layers of [dict get $bus name]" $problems "$segments segments, [join $bus_layers /], route '$route'"
  }
}

# An item that could not be checked fails the check
# A placed database leaves the routed layers unchecked; BUS_PLAN_UNROUTED=1
# lets a trial on such a database pass on the other items, and says so.
set allow_unchecked [expr {[info exists ::env(BUS_PLAN_UNROUTED)] && $::env(BUS_PLAN_UNROUTED) eq "1"}]
foreach item $unchecked {
  if {$allow_unchecked} {
    puts "bus plan: not checked (BUS_PLAN_UNROUTED=1), $item"
  } else {
    puts "bus plan: FAIL not checked, $item"
    incr failed
  }
}
puts "bus plan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
