# Engine power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# The supply pins are the M6 straps' ends, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Build the register file grids
# Their supply rails run on M4 across the whole width, so M5 straps over each
# register file pick them up and reach the M6 straps. The drop at a file is set
# by how far its current runs along those rails to a strap, and it is the same
# at all four FIFO files. Their 64x64 files have 18 rails a net against the
# 128x64's 45 and reached 0.59% with straps every 2.7 um, so they get 1.35 um.
# A pitch of 0.9 um closed M5 over the lower FIFO files, where the input nets
# cross, and global routing overflowed at their foot.
define_pdn_grid -name rob_sram -macro -cells fakeregfile_128x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid rob_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rob_sram -layers {M4 M5}
add_pdn_connect -grid rob_sram -layers {M5 M6}

define_pdn_grid -name fifo_sram -macro -cells fakeregfile_64x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid fifo_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid fifo_sram -layers {M4 M5}
add_pdn_connect -grid fifo_sram -layers {M5 M6}

pdngen
check_supplies

save_stage 2_pdn
