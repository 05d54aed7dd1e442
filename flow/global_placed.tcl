global_connect
source $::env(FLOW_ROOT)/flow/reset_placement.tcl
source $::env(FLOW_ROOT)/flow/spares.tcl
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
