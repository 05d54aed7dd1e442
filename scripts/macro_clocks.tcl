# every macro clocked by its own wrapper's gate, through one buffer at most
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

set failures {}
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
  if {[origin [[$source findITerm ENA] getNet]] ne [origin [[$inst findITerm ce_in] getNet]]} {
    lappend failures "$name: gate enable is not the macro's ce_in"
  }
}
if {$macros != 16} {
  lappend failures "$macros macros, 16 expected"
}
finish macro-clocks $failures "$macros macros, each clocked by its own gate"
