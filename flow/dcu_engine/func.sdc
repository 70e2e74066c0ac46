# dcu_engine functional constraints

# Clocks
set core_period 888.8
set ring_period 5000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have one typical view for every corner, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every engine port meets a flip-flop at the pin, and so does the top on its own
# side, so a port path runs flop to flop through both pin regions and the wire
# between the levels. Each group's share outside comes from the routed top (see
# budgets.tcl). The reset pins are synchronous at the engine and are budgeted
# like data. Scan enable fans out to every flop and clock gate of the engine
# while the top carries it on one wire to each engine, so the test pins keep 70%
# of the period inside. They reach both domains but are timed against core_clk
# alone, and the crossing bound below holds their ring-domain paths.
# Every reader runs from the project's root, and ORFS reads a copy of this file
# from its results folder, so the table is found from the root. Flat timing
# may name another table.
if {![info exists ::engine_budget_file]} {
  set ::engine_budget_file flow/dcu_engine/budgets.tcl
}
source $::engine_budget_file

source /opt/signoff/sdc.tcl
set arrival(core_clk) [at_mean_arrival core_clk]
set arrival(ring_clk) [at_mean_arrival ring_clk]

foreach {group budget} $engine_budgets {
  lassign $budget direction clock names window
  lassign [budget_window $window] earliest latest
  set ports [get_ports $names]
  if {$direction eq "input"} {
    set_input_delay {*}$arrival($clock) -max $latest $ports
    set_input_delay {*}$arrival($clock) -min $earliest $ports
  } else {
    set_output_delay {*}$arrival($clock) -max $latest $ports
    set_output_delay {*}$arrival($clock) -min $earliest $ports
  }
}

# Clock crossings
# The register bridge crosses both ways through synchronizers, with held buses
# beside them. Bound every crossing to one core_clk period, clock latency aside,
# so a held bus settles before its request is seen on the other side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# A synchronizer's first stage may sample a changing input, so crossings have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
