# Read a handed-off engine SDC file

# Take the files and the corner
set handoff [file normalize $::env(HANDOFF_ENGINE)]
set sdc_file [file normalize $::env(HANDOFF_SDC)]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "handoff read: $sdc_file at $corner in [pwd]"

proc stop {message} {
  puts "handoff read: FAIL $message"
  exit 1
}

# Read the cells of the corner and the engine's netlist and parasitics
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $flavour @ $corner] $group]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_verilog $handoff/dcu_engine.v
link_design dcu_engine
read_spef $handoff/dcu_engine_$corner.spef

# Read the constraints with the clock tree counted as built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "reading $sdc_file: $message"
}

# Check that every port but the clocks has its budget both ways
# The session writes the constraints back out, as it applied them.
write_sdc applied.sdc
set channel [open applied.sdc]
set applied [read $channel]
close $channel
set bounded [dict create]
foreach {- kind bound name} [regexp -all -inline -line {^set_(input|output)_delay .* -(min|max) .*\[get_ports \{(\S+)\}\]$} $applied] {
  dict set bounded $name $bound 1
}
set missing {}
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {core_clk ring_clk}} continue
  incr ports
  foreach bound {min max} {
    if {![dict exists $bounded $name $bound]} {
      lappend missing "$bound at $name"
    }
  }
}
if {[llength $missing]} {
  stop "[llength $missing] port delays missing: [join [lrange $missing 0 9] {, }]"
}

# Check that the port groups are timed in the functional mode
# A port left without its budget gives no path from or to it. In the shift
# mode, with scan_en and test_mode held at 1, the session clocks no register
# behind a clock gate, so paths are checked in the functional mode alone.
set checked 0
if {$mode eq "func"} {
  set inputs {in_valid in_data[0] in_slot[0] eg_credit core_rst_n ring_in_valid ring_in_data[0] ring_rst_n}
  set outputs {in_credit eg_valid eg_data[0] ring_out_valid ring_out_data[0]}
  foreach kind {max min} {
    foreach name $inputs {
      if {![llength [find_timing_paths -from [get_ports $name] -path_delay $kind]]} {
        lappend missing "$kind from $name"
      }
    }
    foreach name $outputs {
      if {![llength [find_timing_paths -to [get_ports $name] -path_delay $kind]]} {
        lappend missing "$kind to $name"
      }
    }
  }
  if {[llength $missing]} {
    stop "no timed path: [join $missing {, }]"
  }
  set checked [expr {2 * ([llength $inputs] + [llength $outputs])}]
}
puts [format "handoff read: PASS %s, %d ports with both delays, %d path checks, worst setup %.1f ps, worst hold %.1f ps" \
  [file tail $sdc_file] $ports $checked [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
