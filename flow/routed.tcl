source $::env(FLOW_ROOT)/flow/stage_report.tcl
estimate_parasitics -global_routing
stage_figures route
