# dcu_engine port budgets

# Time outside the engine for each group of ports, in ps from the mean clock
# arrival at the engine's registers. Each mode gives {SS TT FF latest}: the
# earliest time at each corner and the latest time, which binds at SS and
# stands at every corner. An input arrives within that window, and an output is
# captured outside as if it had that output delay. The figures come from the
# routed top of release 1.0, with 10% of the period added to the latest time
# and 15 ps (SS) or 10 ps (FF) taken off the earliest, and TT halfway between
# (see the specification's partition budgets section). An earliest time that
# the routed top of the clean build at 2c74643 met by less than that margin is
# set again from that build by the same rule. The ring inputs come
# from the engine before in the ring, so their earliest time rests on that
# engine's output delay, not on the top, and stays at 35 ps.
set engine_budgets {
  in_beats    {input  core_clk {in_valid in_raw in_last in_poison in_data[*] in_slot[*]} {75 45 20 595} {75 50 25 1505}}
  in_credit   {output core_clk {in_credit} {-90 -75 -60 230} {-90 -70 -50 1140}}
  eg_beats    {output core_clk {eg_valid eg_last eg_poison eg_data[*]} {-120 -95 -70 390} {-120 -95 -65 1300}}
  eg_credit   {input  core_clk {eg_credit} {145 105 70 555} {145 105 65 1465}}
  core_rst_n  {input  core_clk {core_rst_n} {80 55 35 440} {80 55 35 1350}}
  ring_in     {input  ring_clk {ring_in_valid ring_in_data[*]} {35 35 35 880} {35 35 35 1380}}
  ring_out    {output ring_clk {ring_out_valid ring_out_data[*]} {-35 -25 -15 680} {-35 -25 -15 1180}}
  ring_rst_n  {input  ring_clk {ring_rst_n} {50 30 15 785} {50 30 15 1285}}
  scan_in     {input  core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {75 50 30 605} {75 50 30 4335}}
  scan_out    {output core_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {20 15 15 395} {20 20 20 4130}}
  ring_scan_in  {input  ring_clk {scan_in[4]} {55 40 25 2730} {55 40 25 4230}}
  ring_scan_out {output ring_clk {scan_out[4]} {50 40 35 2635} {50 40 35 4135}}
  test        {input  core_clk {scan_en test_mode} {135 110 90 565} {135 105 80 1475}}
}

# Pick a window's earliest and latest times for the session's corner
# Sign-off names its corner in SIGNOFF_CORNER and flat timing in
# ENGINE_BUDGET_CORNER. The flow's sessions time SS and FF together and take
# the FF earliest time, since the engine's own hold is shortest there.
proc budget_window {window} {
  lassign $window slow typical fast latest
  set corner ""
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
  } elseif {[info exists ::env(ENGINE_BUDGET_CORNER)]} {
    set corner $::env(ENGINE_BUDGET_CORNER)
  }
  switch -- $corner {
    SS {return [list $slow $latest]}
    TT {return [list $typical $latest]}
    FF - "" {return [list $fast $latest]}
    default {error "no port budget for corner $corner"}
  }
}
