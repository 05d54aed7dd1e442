source $::env(FLOW_ROOT)/flow/utilization.tcl

# worst paths and figures of a stage
proc stage_figures {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
  set figures [format "%s: setup wns %.1f ps tns %.1f ps (slow), hold wns %.1f ps (slow) %.1f ps (fast)" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  if {![catch {worst_slack -min -scene shift_fast} shift_hold]} {
    append figures [format ", shift hold wns %.1f ps (fast)" $shift_hold]
  }
  puts $figures
  set utilization [outline_utilization $stage]
  set summary [open $reports/${stage}_figures.txt w]
  puts $summary $figures
  puts $summary [format "%s: utilization %.1f%% (base outline) %.1f%% (rev2 outline)" $stage \
    [dict get $utilization base] [dict get $utilization rev2]]
  close $summary
}
