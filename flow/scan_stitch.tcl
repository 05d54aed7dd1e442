set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set band [expr {8.0 * $dbu}]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of($net) $source
  return $source
}

set flops {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} { error "scan: [$inst getName] is clocked from '$source'" }
  dict lappend flops $source $inst
}

# orders flops as a snake over bands of rows
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

source $::env(FLOW_ROOT)/flow/scan_links.tcl

# chain 0 takes the reg_clk flops, the other chains share the clk_core flops
set chain_count [llength [get_ports {scan_in[*]}]]
set chains [list [snake [dict get $flops clk_reg] $band]]
set core_flops [snake [dict get $flops clk_core] $band]
set core_chains [expr {$chain_count - 1}]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set index 0} {$index < $core_chains} {incr index} {
  lappend chains [lrange $core_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  while {[ends_on_synchronizer [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }

  # scan input port to the first flop; each link inverts, as the scan flop has only QN
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port connect $net
  }
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
  }

  # the last flop reaches the scan output only while scan_en is high, so the
  # output stays still in the functional mode
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $net
  set out [odb::dbNet_create $block "scan_out_$index"]
  [$gate findITerm Y] connect $out
  $port connect $out
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts "scan chain $index: [llength $chain] flops"
  incr index
}

global_connect
