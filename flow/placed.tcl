# Setup repair on the legal placement. Where the search control drives the
# candidate stacks from both ends of the north macro row, the placement repair
# left buffers sized for wires that legalizing then lengthened (record 014,
# base placement). Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/3_5_place_dp.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/3_place.v
set reports $::env(REPORTS_DIR)
set faults {}

# timing at the slow corner, on placement wires
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 500 -format end > $reports/placed_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/placed_hold.rpt
foreach corner {slow fast} {
  puts [format "placed %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# every endpoint timed
check_setup -verbose > $reports/placed_check_setup.rpt
# the spare flops' clocks are tied off until a fix connects one
set setup_report [open $reports/placed_check_setup.rpt]
set warning ""
set pins {}
foreach line [concat [split [read $setup_report] \n] Warning:] {
  if {[string match "Warning:*" $line]} {
    set spare_only [expr {[llength $pins] > 0}]
    foreach pin $pins {
      if {![string match spare_*_flop*/CLK $pin]} { set spare_only 0 }
    }
    if {$warning ne "" && !($spare_only && [string match "*unclocked*" $warning])} {
      lappend faults "constraints: $warning"
    }
    set warning [string trim $line]
    set pins {}
  } elseif {[string trim $line] ne ""} {
    lappend pins [string trim $line]
  }
}
close $setup_report

# every query of the constraints of both modes finds something; this comes
# last among the timing steps, since the shift mode's clocks replace the others
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list sdc_QUERY {*}$args]]
    if {[llength $found] == 0} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
foreach mode {func shift} {
  set ::unmatched {}
  source $::env(FLOW_ROOT)/constraints/$mode.sdc
  foreach query $::unmatched { lappend faults "constraints: $mode: $query matches nothing" }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}

# macros: inside the die, on the grid, apart, R0 or MY, clear of the east strip
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set strip_edge [expr {0.96 * $::env(BASE_DIE_WIDTH) * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend faults "macro $name: not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name: outside the die"
  }
  if {[$box xMax] > $strip_edge} { lappend faults "macro $name: in the east strip" }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "macro $name: off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY}} { lappend faults "macro $name: orientation [$inst getOrient]" }
  foreach other $macros {
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps $other"
    }
  }
  lappend macros $name
}

# every supply pin on its net, and each net one connected grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/placed_grid_$net.rpt} message]} {
    lappend faults "supply: $net grid not connected ($message)"
  }
}

# utilization in both outlines
source $::env(FLOW_ROOT)/flow/utilization.tcl
set utilization [outline_utilization placed]
if {[dict get $utilization rev2] > 56.0} { lappend faults "utilization: [format %.1f [dict get $utilization rev2]]% in rev2" }

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT $fault" }
  error "placed design: [llength $faults] faults"
}
puts "placed design: checks pass"
