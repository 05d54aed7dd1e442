source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source $::env(FLOW_ROOT)/flow/stage_report.tcl
source $::env(FLOW_ROOT)/flow/modes.tcl
time_both_modes
set block [ord::get_db_block]

# parasitics of a sign-off run where given (SS.spef, FF.spef), else the flow's
# extraction
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach {scene corner} {slow SS fast FF shift_slow SS shift_fast FF} {
  set spef $::env(RESULTS_DIR)/6_0_eco_in.spef
  if {$spef_dir ne "" && [file exists $spef_dir/$corner.spef]} { set spef $spef_dir/$corner.spef }
  puts "eco: $scene parasitics from $spef"
  read_spef -corner $scene $spef
}
stage_figures eco_before

# cells as they stand, to find the nets that the repair touches
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

# Only the wires of moved, resized or new cells are redone, so the router
# leaves the rest of the block as signed off.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $standing $name] && [dict get $standing $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
stage_figures eco
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
