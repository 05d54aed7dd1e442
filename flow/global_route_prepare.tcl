source $::env(FLOW_ROOT)/flow/modes.tcl
time_both_modes

# clock nets at double spacing
# Most of the clock power is the charge of the tree's pins and wires, and at
# minimum spacing most of a wire's capacitance is to its neighbours. The tree
# builder spaces only the nets near the root, so every other clock net gets
# the same spacing here.
create_ndr -name clock_spacing -spacing {M2:M7 *2}
set spaced 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  assign_ndr -ndr clock_spacing -net [$net getName]
  incr spaced
}
puts "clock spacing: $spaced nets"

# raw resets at double spacing
# A glitch coupled onto a reset ahead of its synchronizer clears the whole
# domain, so the nets from each reset pin to its synchronizer are kept apart
# from their neighbours.
create_ndr -name reset_spacing -spacing {M2:M7 *2}
set block [ord::get_db_block]
foreach port {rst_core_n rst_reg_n} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    assign_ndr -ndr reset_spacing -net [$net getName]
    puts "reset spacing: [$net getName]"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
