# dcu_engine port budgets

# Time outside the engine for each group of ports, in ps from the mean clock
# arrival at the engine's registers. Each mode gives {min max}: an input arrives
# within that window, and an output is captured outside as if it had that
# output delay. The figures come from the routed top of the clean build, with
# 10% of the period added to the latest time and 15 ps taken off the earliest
# (see the specification's partition budgets section).
set engine_budgets {
  in_beats    {input  core_clk {in_valid in_raw in_last in_poison in_data[*] in_slot[*]} {40 660} {30 1545}}
  in_credit   {output core_clk {in_credit} {-40 380} {-30 1320}}
  eg_beats    {output core_clk {eg_valid eg_last eg_poison eg_data[*]} {-75 480} {-50 1420}}
  eg_credit   {input  core_clk {eg_credit} {75 480} {65 1365}}
  core_rst_n  {input  core_clk {core_rst_n} {60 355} {50 1235}}
  ring_in     {input  ring_clk {ring_in_valid ring_in_data[*]} {35 745} {35 1245}}
  ring_out    {output ring_clk {ring_out_valid ring_out_data[*]} {-65 805} {-65 1305}}
  ring_rst_n  {input  ring_clk {ring_rst_n} {45 795} {45 1295}}
  scan_in     {input  core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {45 545} {35 4250}}
  scan_out    {output core_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {-15 525} {5 4285}}
  ring_scan_in  {input  ring_clk {scan_in[4]} {25 2720} {25 4220}}
  ring_scan_out {output ring_clk {scan_out[4]} {25 2750} {25 4250}}
  test        {input  core_clk {scan_en test_mode} {115 555} {105 1440}}
}
