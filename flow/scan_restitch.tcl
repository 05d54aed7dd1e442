# The chains are stitched again on the built tree, so that a shift link does
# not cross between clock branches whose latencies differ by up to 140 ps.
# Flops on one leaf net (a leaf buffer or a leaf clock gate) stay together.
# Leaf groups are cut into chains by clock arrival, latest first, and within a
# chain each link goes to a group that arrives no later than the window
# allows, so every shift link captures no later than it launches, give or take
# the window. A chain's head is its latest group; its scan input port path is
# the one that may need delay.
source $::env(FLOW_ROOT)/flow/scan_links.tcl
set block [ord::get_db_block]
set scan_window $::env(SCAN_ARRIVAL_WINDOW)

proc scan_clock_port {net} {
  global scan_port_of
  if {[info exists scan_port_of($net)]} { return $scan_port_of($net) }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [scan_clock_port [$input getNet]]
        break
      }
    }
  }
  set scan_port_of($net) $port
  return $port
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_wire_length {block} {
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && $iterm ne [$inst findITerm SI]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [expr {$total / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# the net behind a port's buffers
proc scan_head_net {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# leaf groups: flops on one clock net, with their mean arrival and centre
set wire_before [scan_wire_length $block]
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set port [scan_clock_port $leaf]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict lappend groups [list $port [$leaf getName]] [list $inst $arrival {*}[$inst getLocation]]
}

set domains {}
dict for {key members} $groups {
  lassign $key port leaf
  set sum 0.0
  set x 0.0
  set y 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
    set x [expr {$x + [lindex $member 2]}]
    set y [expr {$y + [lindex $member 3]}]
  }
  set count [llength $members]
  dict lappend domains $port [list [expr {$sum / $count}] [expr {$x / $count}] [expr {$y / $count}] $members]
}

# orders one chain's groups: from the latest remaining arrival, the nearest
# group within the window
proc order_groups {groups window} {
  set remaining [lsort -real -decreasing -index 0 $groups]
  set current [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  set ordered [list $current]
  while {[llength $remaining]} {
    set latest [lindex $remaining 0 0]
    set best -1
    set best_distance 0
    set index 0
    foreach group $remaining {
      if {[lindex $group 0] < $latest - $window} break
      set distance [scan_distance [lrange $current 1 2] [lrange $group 1 2]]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend ordered $current
  }
  return $ordered
}

# flops of a chain, group by group, each from the one nearest the last
proc order_flops {groups} {
  set flops {}
  set last ""
  foreach group $groups {
    set members [lindex $group 3]
    if {$last eq ""} { set last [lrange [lindex $members 0] 2 3] }
    while {[llength $members]} {
      set best 0
      set best_distance -1
      set index 0
      foreach member $members {
        set distance [scan_distance $last [lrange $member 2 3]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend flops [lindex $member 0]
      set last [lrange $member 2 3]
    }
  }
  return $flops
}

# chain 0 takes the reg_clk flops, the others cut the clk_core groups by arrival
set chain_count [llength [get_ports {scan_in[*]}]]
set chains [list [order_flops [order_groups [dict get $domains clk_reg] $scan_window]]]
set core_groups [lsort -real -decreasing -index 0 [dict get $domains clk_core]]
set core_total 0
foreach group $core_groups { incr core_total [llength [lindex $group 3]] }
set core_chains [expr {$chain_count - 1}]
set cuts {}
set taken 0
set chain_groups {}
foreach group $core_groups {
  set size [llength [lindex $group 3]]
  set index [expr {min($core_chains - 1, int(($taken + $size / 2.0) * $core_chains / $core_total))}]
  dict lappend chain_groups $index $group
  incr taken $size
}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend chains [order_flops [order_groups [dict get $chain_groups $index] $scan_window]]
}

# the scan input pins are freed, then linked again chain by chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
}
set index 0
foreach chain $chains {
  while {[ends_on_synchronizer [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  set net [scan_head_net $block "scan_in\[$index\]"]
  set spread {}
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    lappend spread [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set gate [$block findInst scan_out_gate_$index]
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect $net
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED
  puts [format "scan restitch: chain %d, %d flops, arrival %.1f to %.1f ps" $index [llength $chain] \
    [tcl::mathfunc::max {*}$spread] [tcl::mathfunc::min {*}$spread]]
  incr index
}
puts [format "scan restitch: shift wire %.0f um before, %.0f um after (half perimeter)" \
  $wire_before [scan_wire_length $block]]
