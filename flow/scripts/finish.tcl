# Engine finish

source [file join [file dirname [info script]] load_corners.tcl]
load_stage 9_eco
drop_test_pin_setup

set block [ord::get_db_block]
set reports $stage_dir/reports

# Fill the rows
# Plain fillers only, since decap cells added after routing can break spacing
# to the pin-access wires beside them. Each gap takes the flavour of its
# neighbours, so all three are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist
# Extraction drops the router's patches, so everything is written ahead of it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
save_stage final
write_def $stage_dir/final.def
write_verilog -remove_cells $physical $stage_dir/final.v
puts "wrote $stage_dir/final.def and $stage_dir/final.v"

# Stream the GDS
# KLayout finds the LEFs relative to the DEF's folder, and a DEF read with the
# wrong paths loses its vias with only a warning. The register files have no
# layout and stay empty cells.
set lyt [file normalize $stage_dir/klayout.lyt]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  lappend lefs $platform/lef/$sram.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $lyt --lef-files {*}$lefs --reference-dir $stage_dir
set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
set gds_log $stage_dir/logs/gds.log
set failed [catch {exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$stage_dir/final.gds -rd tech_file=$lyt \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $gds_log}]
set channel [open $gds_log]
set text [read $channel]
close $channel
set errors [regexp -all -line {^\[ERROR\]} $text]
set warnings [regexp -all -line -nocase {^(?!.*(GDS_ALLOW_EMPTY|DEF UNITS)).*warning} $text]
if {$failed || $errors || $warnings} {
  utl::error FLW 50 "the GDS stream reported $errors errors and $warnings unexpected warnings, see $gds_log"
}
puts "wrote $stage_dir/final.gds, every cell has its layout but the register files"

# Extract and time at both corners
# The rules carry no via resistance, so the cuts get the kit's values, as at
# sign-off. Each corner reads the SPEF under its own name.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $stage_dir/final.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corners "extracted"
report_port_skew
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/final_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/final_hold.rpt

# Summarize the layout
report_design_area
