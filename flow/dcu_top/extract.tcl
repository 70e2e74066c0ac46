# Top extraction for the ECO

source [file join [file dirname [info script]] .. scripts load_corners.tcl]
foreach corner $corners {
  read_liberty -corner $corner $::env(ENGINE_VIEWS)/dcu_engine_$corner.lib
}
load_stage 9_route

# Extract the routed wires
# The rules carry no via resistance, so the cuts get the kit's values, as in
# the finish stage and at sign-off. Extraction drops the router's patches, and
# on the engine a detailed route after it in the same session met broken nets
# everywhere, so it runs in a session of its own.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/9_route.spef
puts "wrote $stage_dir/9_route.spef"
