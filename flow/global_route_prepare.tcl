source $::env(FLOW_ROOT)/flow/modes.tcl
time_both_modes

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
