set block [ord::get_db_block]

# clock entry
# The clock port sits on the north edge over the channel between two macros,
# which holds no rows, so the tree starts on the highest row below those macros.
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set entry_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set reach [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set core_top [[$block getCoreArea] yMax]
set ceiling $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $entry_x - $reach || [$box xMin] > $entry_x + $reach} continue
  if {[$box yMax] < $core_top - $reach} continue
  set ceiling [expr {min($ceiling, [$box yMin])}]
}
set entry_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $entry_x || [$box xMax] < $entry_x || [$box yMax] > $ceiling} continue
  if {$entry_row eq "" || [$box yMin] > [[$entry_row getBBox] yMin]} {
    set entry_row $row
  }
}
set row_box [$entry_row getBBox]
set row_height [$row_box dy]

# a buffer at every port
# Placement buffers only the ports that switch in the functional mode, so the
# scan ports get theirs here. Clock ports get the root of their tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "port [$bterm getName] buffered"
}
global_connect

# macro clock gates
# Each macro's own gate takes the core clock and is hung on the tree after it
# is built, so it is told apart here from the root gates.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "macro [$inst getName] has no clock gate of its own"
  }
  dict set macro_gates $inst $gate
}

# root clock gates beside the entry
# Each gate sees its clock well before the leaves, so its enable flop goes
# right beside it to keep the enable path short.
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni [dict values $macro_gates]} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set x [expr {$entry_x - [llength $gates] * $gate_width / 2}]
foreach gate $gates {
  $gate setLocation $x [$row_box yMin]
  set enable [[$gate findITerm ENA] getNet]
  foreach iterm [$enable getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] isSequential]} {
      $driver setLocation $x [expr {[$row_box yMin] - $row_height}]
    }
  }
  set x [expr {$x + $gate_width}]
}
detailed_placement

# The tree builder moves gates towards their registers unless they are locked.
foreach gate $gates {
  $gate setPlacementStatus LOCKED
  odb::dbIntProperty_create $gate root_gate 1
  puts "root gate [$gate getName] at [$gate getLocation]"
}

# macro clock gates off the tree
# Each gate is hung on the tree once it is built, at a branch that brings the
# macro pin about CTS_MACRO_LEAD ahead of its unit's registers, which gives the
# macros their hold margin without buffer chains. The gate's clock net and the
# unit's clock, the output of the root gate ahead of the wrapper's registers,
# are kept as properties of the macro.
proc unit_clock {net gates} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} { return "" }
    if {$driver in $gates} { return $net }
    set net [[$driver findITerm CLK] getNet]
  }
}

dict for {inst gate} $macro_gates {
  set wrapper [regsub {u_macro$} [$inst getName] {}]
  set unit_net ""
  foreach flop [$block getInsts] {
    if {![string equal -length [string length $wrapper] $wrapper [$flop getName]]} continue
    if {![[$flop getMaster] isSequential]} continue
    if {[$flop findITerm CLK] eq "NULL" || [string match ICG* [[$flop getMaster] getName]]} continue
    set unit_net [unit_clock [[$flop findITerm CLK] getNet] $gates]
    if {$unit_net ne ""} break
  }
  if {$unit_net eq ""} {
    error "macro [$inst getName]: no register of its wrapper is on a root gate"
  }
  set pin [$gate findITerm CLK]
  puts "macro [$inst getName]: gate on [[$pin getNet] getName], registers on [$unit_net getName]"
  odb::dbStringProperty_create $inst clock_net [[$pin getNet] getName]
  odb::dbStringProperty_create $inst unit_net [$unit_net getName]
  $pin disconnect
}
