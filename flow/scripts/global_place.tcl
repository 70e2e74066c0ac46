# Engine global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan_swap
drop_test_pin_setup
check_constraints
check_macros
check_supplies

# Buffer the ports
buffer_ports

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
