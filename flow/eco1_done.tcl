source $::env(FLOW_ROOT)/flow/stage_report.tcl
source $::env(FLOW_ROOT)/flow/modes.tcl
source $::env(FLOW_ROOT)/flow/eco1_paths.tcl
time_both_modes

foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
stage_figures eco1_final
touched_paths $::env(REPORTS_DIR)/eco1_after_slack.txt
