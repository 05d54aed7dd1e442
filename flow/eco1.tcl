source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source $::env(FLOW_ROOT)/flow/stage_report.tcl
source $::env(FLOW_ROOT)/flow/modes.tcl
source $::env(FLOW_ROOT)/flow/eco1_paths.tcl
time_both_modes
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco_in.spef
}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# lookups
proc eco_fail {message} {
  puts "eco1: FAIL $message"
  exit 1
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { eco_fail "[llength $found] registers match $pattern" }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  eco_fail "net [$net getName] has no driving cell"
}

proc driven_by_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc driving_cell {net master_pattern} {
  set inst [[driver_of $net] getInst]
  set master [[$inst getMaster] getName]
  if {![string match $master_pattern $master]} {
    eco_fail "[$net getName] is driven by $master, not $master_pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { eco_fail "[$inst getName]/$pin is not connected" }
  return $net
}

# registers and ports that reach a net through at most depth gates
proc cone_registers {net depth} {
  if {[driven_by_port $net]} { return [list [$net getName]] }
  set inst [[driver_of $net] getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} { return [list [string map {\\ {}} [$inst getName]]] }

  # buffers and inverters count as wire
  if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
    if {$depth == 0} { return [list [$inst getName]] }
    incr depth -1
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend registers {*}[cone_registers [$iterm getNet] $depth]
  }
  return [lsort -unique $registers]
}

proc expect_cone {net depth pattern count} {
  set registers [cone_registers $net $depth]
  set matching [lsearch -all -inline $registers $pattern]
  if {[llength $matching] != $count || [llength $matching] != [llength $registers]} {
    eco_fail "[$net getName] reads $registers, not $count registers $pattern"
  }
}

# FRAMING: the synchronous clear of the framing register also takes the
# dropping state, so a last beat of a dropped matrix no longer sets it. The
# clear enters the last gate ahead of the register, away from the late
# beat_take path.
set framing [find_register {u_gram_ingest.framing_event*}]
set framing_gate [driving_cell [pin_net $framing D] OA211*]
set reset_net [pin_net $framing_gate C]
set dropping_nets {}
foreach inst [$block getInsts] {
  if {![string match AND5* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set registers [cone_registers $net 1]
  if {[llength $registers] == 5 && [llength [lsearch -all $registers {u_gram_ingest.matrix_index*}]] == 5} {
    lappend dropping_nets $net
  }
}
if {[llength $dropping_nets] != 1} { eco_fail "[llength $dropping_nets] AND5 gates decode u_gram_ingest.matrix_index" }
set dropping_net [lindex $dropping_nets 0]
expect_cone $dropping_net 1 {u_gram_ingest.matrix_index*} 5
if {[lsearch [cone_registers $reset_net 2] {u_core_reset.synced*}] < 0} {
  eco_fail "[$reset_net getName] is not the synchronized core reset"
}

# ID: version 2 clears bit 8 and sets bit 9 of the word read at address 0
set rdata8 [find_register {u_register_port.reg_rdata\[8\]*}]
set rdata9 [find_register {u_register_port.reg_rdata\[9\]*}]
set hold8 [driving_cell [pin_net $rdata8 D] AO32*]
set hold9 [driving_cell [pin_net $rdata9 D] AO32*]
set read8_net [pin_net $hold8 A1]
set read9_net [pin_net $hold9 A1]
set read8_gate [driving_cell $read8_net OR4*]
set address0_pin ""
foreach iterm [$read8_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set registers [cone_registers [$iterm getNet] 2]
  if {[llength $registers] == 8 && [llength [lsearch -all $registers {u_register_port.addr_q*}]] == 8} {
    set address0_pin $iterm
  }
}
if {$address0_pin eq ""} { eco_fail "no input of [$read8_gate getName] decodes address 0 alone" }
set address0_net [$address0_pin getNet]

# paths through the changed pins, before
set endpoints [open $reports/eco1_endpoints.txt w]
puts $endpoints "[$framing_gate getName]/C [$framing getName]/D"
puts $endpoints "[$hold9 getName]/A1 [$rdata9 getName]/D"
puts $endpoints "[$read8_gate getName]/[[$address0_pin getMTerm] getName] [$rdata8 getName]/D"
close $endpoints
touched_paths $reports/eco1_before_slack.txt

# the nearest group whose spares of the given kinds are still tied low
proc spare_group {kinds x y} {
  set best ""
  foreach tie [$::block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_tie$} [$tie getName] -> group]} continue
    set low [[$tie findITerm L] getNet]
    set free 1
    foreach kind $kinds {
      set spare [$::block findInst ${group}_$kind]
      if {$spare eq "NULL"} { set free 0; break }
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} { set free 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
      }
    }
    if {!$free} continue
    lassign [$tie getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
  }
  if {$best eq ""} { eco_fail "no spare group holds $kinds" }
  puts [format "eco1: group %s for %s, %.1f um from the pins" [lindex $best 1] $kinds \
    [expr {[lindex $best 0] / double([$::block getDbUnitsPerMicron])}]]
  return [lindex $best 1]
}

proc pins_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

set touched_nets {}
proc note_net {net} {
  dict set ::touched_nets [$net getName] $net
}

# spares stay dont_touch, so repair keeps them also once used
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} { note_net $old }
  $iterm disconnect
  $iterm connect $net
  note_net $net
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  note_net $net
  return $net
}

global_route -start_incremental

# framing clear: clear_n = ~(~reset_n | dropping)
set dropping_driver [driver_of $dropping_net]
lassign [pins_centre [list [$framing_gate findITerm C] $dropping_driver]] x y
set group [spare_group {inv0 nor0} $x $y]
set inverter [$block findInst ${group}_inv0]
set clear_gate [$block findInst ${group}_nor0]
set reset_low_net [new_net eco1_framing_reset]
set clear_net [new_net eco1_framing_clear_n]
move_pin [$inverter findITerm A] $reset_net
move_pin [$inverter findITerm Y] $reset_low_net
move_pin [$clear_gate findITerm A] $reset_low_net
move_pin [$clear_gate findITerm B] $dropping_net
move_pin [$clear_gate findITerm Y] $clear_net
move_pin [$framing_gate findITerm C] $clear_net

# ID bit 9: read9 | address0, an AO22 with each pair joined
lassign [pins_centre [list [$hold9 findITerm A1] [driver_of $read9_net] [driver_of $address0_net]]] x y
set group [spare_group {mux0} $x $y]
set version_gate [$block findInst ${group}_mux0]
set version_net [new_net eco1_id_version_bit9]
move_pin [$version_gate findITerm A1] $read9_net
move_pin [$version_gate findITerm A2] $read9_net
move_pin [$version_gate findITerm B1] $address0_net
move_pin [$version_gate findITerm B2] $address0_net
move_pin [$version_gate findITerm Y] $version_net
move_pin [$hold9 findITerm A1] $version_net

# spares used, with the nets they drive
set cells [open $reports/eco1_cells.txt w]
foreach inst [list $inverter $clear_gate $version_gate] {
  puts $cells "[$inst getName] [[$inst getMaster] getName] [[[$inst findITerm Y] getNet] getName]"
}
close $cells

# ID bit 8: the OR4 drops its address 0 term, and that input joins its
# neighbour's net (the OR of a term with itself), which needs no cell
set neighbour ""
foreach iterm [$read8_gate getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $address0_pin} { set neighbour $iterm; break }
}
move_pin $address0_pin [$neighbour getNet]

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [format %.1f [expr {[$wire getLength] / double([$::block getDbUnitsPerMicron])}]]
}

# the edited nets route again; the router moves others only to make room
set before {}
dict for {name net} $touched_nets {
  dict set before $name [wire_um $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [dict size $touched_nets] nets to route again: [lsort [dict keys $touched_nets]]"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1

# wire of each edited net, before and after, in um
set list [open $reports/eco1_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $list "$name [dict get $before $name] [wire_um [dict get $touched_nets $name]]"
}
close $list
check_placement

estimate_parasitics -global_routing
stage_figures eco1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
