source $::env(FLOW_ROOT)/flow/stage_report.tcl
stage_figures grt
