# Buffer tree behind a reset synchronizer on a placed database, timed at SS on
# placement parasitics, and the worst setup paths through it.
#   DEF=3_place.def (or ODB=) SDC=3_place.sdc [RESET=u_core_reset] [PATHS=10]
#   [MIN_SLACK=ps MIN_WNS=ps] fail below these
#   [CORE_PERIOD_PS=ps] the period that the bounds were set for
source [file join [file dirname [info script]] design.tcl]

set reset [env_or RESET u_core_reset]
if {[env_or DEF ""] eq ""} {
  set ::env(DEF) [env_or ODB ""]
}
need_file [env_or SDC ""]
read_design
read_kit_liberty SS
read_sdc $::env(SDC)
set period [get_property [get_clocks core_clk] period]
if {[env_or CORE_PERIOD_PS ""] ne "" && abs($period - $::env(CORE_PERIOD_PS)) > 0.01} {
  cannot_run reset-tree [format "the layout's core clock has a period of %.2f ps, the bounds are for %s ps" $period $::env(CORE_PERIOD_PS)]
}
set ::env(PLATFORM_DIR) [platform_dir]
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
estimate_parasitics -placement
puts [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]

set block [ord::get_db_block]
set bypass [$block findInst $reset.u_bypass]
if {$bypass eq "NULL"} { error "no $reset.u_bypass" }

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# walk the buffers from the bypass to the first cell that is not one
lassign [center $bypass] root_x root_y
set pending [list [list [[$bypass findITerm Y] getNet] 0]]
set buffers 0
set levels 0
set wire 0
set loads 0
set farthest 0
set latest 0.0
set latest_pin ""
while {[llength $pending]} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  set wire [expr {$wire + [half_perimeter $net]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] eq "buffer"} {
      incr buffers
      set levels [expr {max($levels, $level + 1)}]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      continue
    }
    incr loads
    lassign [center $inst] x y
    set farthest [expr {max($farthest, abs($x - $root_x) + abs($y - $root_y))}]
    set pin [get_pins [object_name $iterm]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [object_name $iterm]
    }
  }
}
puts [format "%s: %d loads, %d buffers in %d levels, %.0f um of wire (half perimeter), farthest load %.0f um from the bypass at %.1f %.1f" \
  $reset $loads $buffers $levels [microns $block $wire] [microns $block $farthest] [microns $block $root_x] [microns $block $root_y]]
puts [format "%s: latest load %s at %.1f ps" $reset $latest_pin $latest]

set through [get_pins $reset.u_bypass/Y]
report_checks -path_delay max -through $through -group_path_count [env_or PATHS 10] -endpoint_path_count 1 -format end
report_checks -path_delay max -through $through -fields {capacitance fanout} -digits 1

# placement targets
set failures {}
set wns [worst_slack -max]
set reset_slack ""
foreach path [find_timing_paths -path_delay max -through $through -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$reset_slack eq "" || $slack < $reset_slack} { set reset_slack $slack }
}
if {$reset_slack eq ""} {
  cannot_run reset-tree "no path through $reset.u_bypass"
}
if {[env_or MIN_WNS ""] ne "" && $wns < $::env(MIN_WNS)} {
  lappend failures [format "setup wns %.1f ps is below %s ps" $wns $::env(MIN_WNS)]
}
if {[env_or MIN_SLACK ""] ne "" && $reset_slack < $::env(MIN_SLACK)} {
  lappend failures [format "worst path through %s.u_bypass has %.1f ps, below %s ps" $reset $reset_slack $::env(MIN_SLACK)]
}
finish reset-tree $failures [format "setup wns %.1f ps, worst path through %s.u_bypass %.1f ps" $wns $reset $reset_slack]
