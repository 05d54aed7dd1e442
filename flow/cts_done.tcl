source $::env(FLOW_ROOT)/flow/stage_report.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# the nets of a tree below one net, through its buffers and inverters but not
# through the macro clock buffers
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} continue
    if {[string match *_clkbuf [$inst getName]] || [string match *_clktap [$inst getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc arrival {iterm kind} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_${kind}_rise]
}

# BUFx2 only behind the synthesis clock gates
# BUFx2 serves the banks of five or six registers behind each synthesis gate,
# which toggle only when their gate is open. Elsewhere the builder used it as a
# delay cell, and its model of it read some 50 ps less than the timer's on the
# report assembly's branch, which then clocked the assembly's port registers
# up to 69 ps after the mean (record 014). Every other BUFx2 of the tree
# becomes a BUFx4f.
set strong [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  set behind_gate 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match ICGx1_* [[[$iterm getInst] getMaster] getName]]} { set behind_gate 1 }
  }
  if {$behind_gate} continue
  $inst swapMaster $strong
  incr swapped
}
detailed_placement
estimate_parasitics -placement
puts "tree BUFx2 not behind a synthesis gate: $swapped made BUFx4f"

# macro clock gates on the register tree
# A macro clock pin loads like 30 registers and sits at the far end of its
# channel, so each macro's gate goes to the channel mouth, on the core side
# of the macro, with one buffer of the tree's size beside it that drives the
# pin. The gate is hung on the branch of the core clock, ahead of the root
# gates, that brings the pin closest to CTS_MACRO_LEAD ahead of the mean of
# its unit's registers at the fast corner, and no more than
# CTS_MACRO_LEAD_SLOW_MAX ahead at the slow one. The branches are tried by
# timing them. A branch of the unit's clock would put the root gate ahead of
# the macro gate, which is the same clock but no longer the netlist's.
# The macro branch leaves the registers' tree at the core clock's trunk, so
# little of its path is common with theirs, and a lead that met the target
# at both corners left rev2's Gram banks 100 to 240 hold buffers each.
set lead $::env(CTS_MACRO_LEAD)
set slow_max $::env(CTS_MACRO_LEAD_SLOW_MAX)
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set hung {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_net]
  if {$property eq "NULL"} continue
  set root [$block findNet [$property getValue]]
  odb::dbProperty_destroy $property
  set property [odb::dbStringProperty_find $inst unit_net]
  set unit [$block findNet [$property getValue]]
  odb::dbProperty_destroy $property
  set clock_pin [$inst findITerm clk]
  set gated [$clock_pin getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $gated
  lassign [$clock_pin getAvgXY] found x y
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < [$box yMin] - [$core yMin]} {
    set y [expr {[$box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $row_height}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
  $gate setPlacementStatus PLACED
  lappend hung [list $inst $gate $root $unit $buffer]
}
global_connect
detailed_placement

set candidates 10
set ::tap_fraction $::env(CTS_MACRO_TAP_FRACTION)
proc tap_site {net gate_x gate_y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found x y }
  }
  set fraction $::tap_fraction
  return [list [expr {round($x + $fraction * ($gate_x - $x))}] [expr {round($y + $fraction * ($gate_y - $y))}]]
}

foreach entry $hung {
  lassign $entry inst gate root unit buffer
  set nets [tree_nets $unit]
  set late {}
  set early {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      lappend late [arrival $iterm max]
      lappend early [arrival $iterm min]
    }
  }
  set late_mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / double([llength $early])}]

  # the nearest branches of the core clock that arrive early enough for the
  # gate, buffer and wire
  # The core clock's own tree spreads to its port registers at the edges,
  # and its branches there come as late as the unit's registers.
  lassign [$gate getLocation] gate_x gate_y
  set trunk [tree_nets $root]
  set near {}
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [arrival $iterm max] > $late_mean - 30} continue
      lassign [$iterm getAvgXY] found x y
      lappend near [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $net]
    }
  }
  if {[llength $near] == 0} {
    foreach net $trunk { lappend near [list 0 $net] }
  }
  set near [lrange [lsort -integer -index 0 $near] 0 [expr {$candidates - 1}]]

  # A tap buffer on the way from the branch's driver to the gate takes the
  # wire to the gate, which would otherwise load the trunk net and delay the
  # root gates on it. Beside the drivers, the 16 taps stood together at the
  # clock entry and made the worst point of the static IR drop, so each goes
  # CTS_MACRO_TAP_FRACTION of the way towards its own gate.
  set clock_pin [$inst findITerm clk]
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set tap [odb::dbInst_create $block $buffer_master ${name}_clktap]
  set tap_net [odb::dbNet_create $block ${name}_tapped]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$gate findITerm CLK] connect $tap_net
  set input [$tap findITerm A]
  set best ""
  foreach candidate $near {
    set net [lindex $candidate 1]
    lassign [tap_site $net $gate_x $gate_y] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    $input connect $net
    estimate_parasitics -placement
    set late_lead [expr {$late_mean - [arrival $clock_pin max]}]
    set early_lead [expr {$early_mean - [arrival $clock_pin min]}]
    set score [expr {abs($early_lead - $lead) + 2 * max(0.0, $late_lead - $slow_max)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $late_lead $early_lead]
    }
    $input disconnect
  }
  lassign $best score net late_lead early_lead
  lassign [tap_site $net $gate_x $gate_y] x y
  $tap setLocation $x $y
  $input connect $net
  set_dont_touch [get_cells [list [$gate getName] [$buffer getName] [$tap getName]]]
  puts [format "macro %s on %s: %.1f ps (slow) and %.1f ps (fast) ahead of its registers" \
    [$inst getName] [$net getName] $late_lead $early_lead]
}
detailed_placement
estimate_parasitics -placement

# the tree evened out
# The builder balances the branches behind the root gates coarsely: with BUFx2
# among its cells it put delay buffers on the report assembly's branch and
# clocked the assembly's port registers 50 to 70 ps after the mean, against
# the 5% of the period that sign-off allows (record 014). The tree is evened
# out on its own skew, before the port budgets are taken from its mean, and
# the repair below then mends the data paths.
estimate_parasitics -placement
repair_clock_tree -no_timing
estimate_parasitics -placement

# root gates near the mean
# The root gates stand together at the clock entry, and the builder hangs each
# on the trunk by its own estimate of the tree behind it. In rev2 it put the
# report assembly's gate two buffers below the root, and the assembly's
# registers came 46 to 68 ps after the mean (record 014). A root gate whose
# registers come more than CTS_ROOT_GATE_LIMIT after the mean of their clock
# is moved up to the input of the buffer that drives it, as long as that
# brings them nearer.
proc registers_behind {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
      if {[string match *_clkbuf [$inst getName]] || [string match *_clktap [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[registers_behind [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc mean_arrival {instances} {
  set sum 0.0
  foreach inst $instances {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $instances]}]
}

proc clock_mean {clock} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} continue
    lappend registers $inst
  }
  return [mean_arrival $registers]
}

set gate_limit $::env(CTS_ROOT_GATE_LIMIT)
foreach gate [$block getInsts] {
  if {[odb::dbIntProperty_find $gate root_gate] eq "NULL"} continue
  set clock_pin [$gate findITerm CLK]
  set registers [registers_behind [[$gate findITerm GCLK] getNet]]
  if {[llength $registers] == 0} continue
  set clock [get_name [lindex [get_property [get_pins [[lindex $registers 0] getName]/CLK] clocks] 0]]
  set before [expr {[mean_arrival $registers] - [clock_mean $clock]}]
  set now $before
  while {$now > $gate_limit} {
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set after [expr {[mean_arrival $registers] - [clock_mean $clock]}]
    if {abs($after) >= abs($now)} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set now $after
  }
  puts [format "root gate %s: %d registers, %.1f ps from the mean of %s, now %.1f ps" \
    [$gate getName] [llength $registers] $before $clock $now]
}

# port budgets from the mean arrival of the built tree, in both modes
source $::env(FLOW_ROOT)/flow/modes.tcl
time_both_modes
estimate_parasitics -placement

# port registers near the mean arrival
# Sign-off holds the registers on port paths to 5% of the period around the
# mean arrival of their clock, while the tree builder balances them only as
# part of the whole tree. A port register that comes late is moved up to the
# input of its leaf buffer, and moved back if that does not bring it nearer.
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set sums {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} continue
  set clock [get_name [lindex $clocks 0]]
  dict incr counts $clock
  dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + [clock_arrival $inst] : [clock_arrival $inst]}]
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || [string match rst_* $name] || $name in {test_mode clk_core clk_reg}} continue
  lappend ports $port
}
set port_flops {}
foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to $ports -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    dict set port_flops [$inst getName] $inst
  }
}

# sign-off allows 51 ps; with a limit of 35 ps here a report register read
# 51.0 ps on sign-off's parasitics
set port_limit 25.0
set moved 0
dict for {name inst} $port_flops {
  set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
  set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  set before [expr {[clock_arrival $inst] - $mean}]
  if {$before <= $port_limit} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  estimate_parasitics -placement
  set after [expr {[clock_arrival $inst] - $mean}]
  if {abs($after) >= abs($before)} {
    $clock_pin disconnect
    $clock_pin connect $leaf
    estimate_parasitics -placement
    set after $before
  } else {
    incr moved
  }
  puts [format "port register %s: %.1f ps from the mean, now %.1f ps" $name $before $after]
}
puts "port registers: [dict size $port_flops], $moved moved up their branch"

# input registers ahead of the mean
# The input budgets leave no hold time (minimum input delay 0 at the mean
# arrival), so a register that only takes a port is moved up its branch until
# it is clocked at least PORT_INPUT_LEAD ahead of the mean, where its hold needs
# no delay cells, but no further than the port limit.
set input_flops {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {$inst ne "NULL" && [dict exists $port_flops [$inst getName]]} { dict set input_flops [$inst getName] $inst }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {$inst ne "NULL"} { dict unset input_flops [$inst getName] }
}
set lead $::env(PORT_INPUT_LEAD)
set raised 0
dict for {name inst} $input_flops {
  set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
  set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  set before [expr {[clock_arrival $inst] - $mean}]
  set now $before
  set clock_pin [$inst findITerm CLK]
  while {$now > -$lead} {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [expr {[get_property [get_pins [$driver getName]/A] arrival_max_rise] - $mean}]
    if {$above < -$port_limit} break
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    set now $above
  }
  if {$now != $before} { incr raised }
}
estimate_parasitics -placement
set offsets {}
dict for {name inst} $input_flops {
  set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
  lappend offsets [expr {[clock_arrival $inst] - [dict get $sums $clock] / [dict get $counts $clock]}]
}
puts [format "input registers: %d, %d moved up their branch, now %.1f to %.1f ps from the mean" \
  [dict size $input_flops] $raised [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# hold misses by cause, on the chains of placement and on chains along the tree
source $::env(FLOW_ROOT)/flow/hold_classes.tcl
hold_classes cts_placement_chains $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement
hold_classes cts_tree_chains $::env(HOLD_SLACK_MARGIN)
stage_figures cts_tree

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_figures cts
