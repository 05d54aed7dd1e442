source [file join [file dirname [info script]] design.tcl]

read_design
read_kit_liberty $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source [platform_dir]/setRC.tcl
  estimate_parasitics -placement
}
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_power > $::env(REPORT)
report_activity_annotation >> $::env(REPORT)
