source $::env(FLOW_ROOT)/flow/stage_report.tcl
source $::env(FLOW_ROOT)/flow/modes.tcl
time_both_modes

# The flow reads its one extraction for the first corner only.
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
if {[string match *_eco $::env(FLOW_VARIANT)]} {
  stage_figures eco_final
} else {
  stage_figures finish
}
