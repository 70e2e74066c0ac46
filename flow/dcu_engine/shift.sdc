# dcu_engine scan shift constraints

# Clocks
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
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

# Shift mode
# Hold scan enable and test mode asserted while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Each group's share outside comes from the routed top in this mode (see
# budgets.tcl). The test pins are held above but keep their budget, so that
# flat timing can measure them with the hold lifted.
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
  lassign $budget direction clock names - window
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
# Each chain stays in one domain, but the functional crossings remain, since the
# two clocks come from separate tester channels. Bound them to one shift period, clock latency aside.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# A synchronizer's first stage may sample a changing input, so crossings have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
