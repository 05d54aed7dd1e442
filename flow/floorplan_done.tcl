source $::env(FLOW_ROOT)/flow/utilization.tcl
outline_utilization floorplan
write_def $::env(RESULTS_DIR)/2_floorplan.def
