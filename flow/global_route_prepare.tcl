source $::env(FLOW_ROOT)/flow/modes.tcl
time_both_modes
