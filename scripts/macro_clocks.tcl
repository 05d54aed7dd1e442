# every macro clocked by its own wrapper's gate, through one buffer at most,
# and the gate enabled by the macro's access and its unit's enable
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

# enables of the root gates, the clock gates outside the wrappers
set root_enables {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_clock_gate.* [$inst getName]]} continue
  if {![string match u_*_gate.u_cell [$inst getName]]} continue
  lappend root_enables [origin [[$inst findITerm ENA] getNet]]
}

set failures {}
if {[llength $root_enables] == 0} {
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
  # the enable is the macro's ce_in and the enable of its unit's root gate
  lassign [origin [[$source findITerm ENA] getNet]] and_gate
  if {$and_gate eq "" || ![string match AND2* [[$and_gate getMaster] getName]]} {
    lappend failures "$name: gate enable is not an AND of ce_in and a root gate's enable"
    continue
  }
  set inputs [list [origin [[$and_gate findITerm A] getNet]] [origin [[$and_gate findITerm B] getNet]]]
  set access [origin [[$inst findITerm ce_in] getNet]]
  set index [lsearch -exact $inputs $access]
  if {$index < 0} {
    lappend failures "$name: gate enable does not take the macro's ce_in"
    continue
  }
  if {[lindex $inputs [expr {1 - $index}]] ni $root_enables} {
    lappend failures "$name: gate enable does not take a root gate's enable"
  }
}
if {$macros != 16} {
  lappend failures "$macros macros, 16 expected"
}
finish macro-clocks $failures "$macros macros, each clocked by its own gate"
