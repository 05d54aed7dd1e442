# every macro clocked by its own wrapper's gate, through one buffer at most,
# the gate clocked from clk_core and enabled by the macro's access and its
# unit's enable
#   DEF=6_final.def
source [file join [file dirname [info script]] design.tcl]

set block [read_design]

proc driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the first cell ahead of a net that is not a buffer or inverter, with the
# number of inversions on the way
proc origin {net} {
  set inversions 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list $inst [expr {$inversions % 2}]]
}

# whether the net at the head of a buffer chain is the named port's
proc port_driven {net port} {
  while {[set inst [driver $net]] ne ""} {
    set net [[$inst findITerm A] getNet]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  return 0
}

# the registers and ports behind a net, through logic
proc cone {net} {
  set starts {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend starts port:[$bterm getName] }
    set inst [driver $net]
    if {$inst eq ""} continue
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend starts [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend todo [$iterm getNet] }
    }
  }
  return [lsort -unique $starts]
}

# the enable registers of the root gates, the clock gates outside the wrappers
set root_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_*_gate.u_cell [$inst getName]]} continue
  lappend root_registers {*}[cone [[$inst findITerm ENA] getNet]]
}

set failures {}
if {[llength $root_registers] == 0} {
  lappend failures "no root clock gates"
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set source [driver [[$inst findITerm clk] getNet]]
  if {$source ne "" && [string match BUF* [[$source getMaster] getName]]} {
    set source [driver [[$source findITerm A] getNet]]
  }
  set gate [regsub {\.u_macro$} $name {.u_clock_gate.u_cell}]
  if {$source eq "" || [$source getName] ne $gate || ![string match ICG* [[$source getMaster] getName]]} {
    lappend failures "$name: clock not from $gate"
    continue
  }
  # the gate's clock is the core clock port through buffers only, as in the
  # netlist, never a root gate's output
  set clock_source [origin [[$source findITerm CLK] getNet]]
  if {[lindex $clock_source 0] ne "" || [lindex $clock_source 1] != 0 || ![port_driven [[$source findITerm CLK] getNet] clk_core]} {
    lappend failures "$name: gate not clocked from clk_core through buffers"
  }

  # the enable is the macro's ce_in and the enable of its unit's root gate
  # Repair may merge the AND into the access logic, so the gate enable's
  # registers and ports are compared with those of ce_in.
  set access [cone [[$inst findITerm ce_in] getNet]]
  set enable [cone [[$source findITerm ENA] getNet]]
  set extra [lmap start $enable { expr {$start in $access ? [continue] : $start} }]
  if {[llength $extra] != 1 || [lindex $extra 0] ni $root_registers} {
    lappend failures "$name: gate enable takes [llength $extra] register(s) beyond ce_in, not its root gate's enable"
  } elseif {[llength [lmap start $access { expr {$start in $enable ? [continue] : $start} }]]} {
    lappend failures "$name: gate enable misses part of ce_in"
  }
}
if {$macros != 16} {
  lappend failures "$macros macros, 16 expected"
}
finish macro-clocks $failures "$macros macros, each clocked by its own gate"
