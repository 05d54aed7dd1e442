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

# clock buffers that drive a large bank
# The tree keeps BUFx2 behind the synthesis gates for their small banks, but
# the builder can leave one driving a whole cluster of a large bank. A BUFx2
# holds the 60 ps clock slew limit at TT up to about 20 loads (20 gave
# 47.4 ps in rev2 and 30 gave 73.2 ps in base, record 015), so one with more
# becomes a BUFx4f.
set clock_loads_max 20
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUFx2_ASAP7_75t_* $master]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$output getITerms]] - 1}]
  if {$loads <= $clock_loads_max} continue
  set stronger [string map {BUFx2_ BUFx4f_} $master]
  replace_cell [$inst getName] $stronger
  puts "eco: [$inst getName] drives $loads loads, $master made $stronger"
}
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
