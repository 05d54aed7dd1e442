# One corner a session: with several corners loaded, the fast view took the
# slow corner's clock-to-output and would hide hold misses at the top.
source $::env(FLOW_ROOT)/scripts/design.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1
read_db $::env(HANDOFF_ODB)

# the abstract alone, of an earlier release to compare with
if {[info exists ::env(LEF_ONLY)]} {
  write_abstract_lef -bloat_occupied_layers $out/qujing.lef
  exit
}
read_kit_liberty $corner
read_spef $out/qujing.spef

# constraints as signed off, with the port budgets written out as numbers
if {[info exists ::env(WRITE_SDC)]} {
  read_sdc $::env(FLOW_ROOT)/constraints/$mode.sdc
  write_sdc -no_timestamp $out/qujing_$mode.sdc
  exit
}

# A timing view for each mode, since case analysis selects the functional or
# the scan arcs. The driving cells are left out, as the top sets its own.
set name qujing_[expr {$mode eq "func" ? "" : "${mode}_"}][string tolower $corner]
read_sdc $out/views_$mode.sdc
write_timing_model -library_name $name $out/$name.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $out/$name.timing.txt

if {$corner eq "TT" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/qujing.lef
}
