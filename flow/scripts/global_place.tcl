# Engine global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan_swap
drop_test_pin_setup
check_constraints
check_macros
check_supplies

# Buffer the ports
# The outputs get BUFx4, not the default BUFx2. A far engine's egress beats
# cross the near engine to the strip, where no buffer can stand: on the top
# u_engine1/eg_data[165] carries 40.3 fF and 135 um of M7, and a BUFx2 there
# gives 270 ps at the pin and 322 ps at the load (limit 320 ps). The LVT
# BUFx4's SS table gives 74 ps at 23 fF and 141 ps at 46 fF, where the BUFx2
# gives 137 and 270. The credit, ring and scan outputs leave the engine for as
# long a wire on the far copies. Sizing every output instead by a load in the
# SDC let repair upsize drivers inside the engine and raised its drop to 0.85%.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Place for timing
# The keep-outs leave too little free area for a lower density.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
