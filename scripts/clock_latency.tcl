# kit and macros at one corner
set corner $::env(CORNER)
suppress_msg 1212
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib/$macro.lib
}

# routed netlist and its extraction
read_verilog $::env(NETLIST)
link_design qujing
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The SDC's 5% derates are taken off, because the midpoint of the early and
# late arrivals that the port budgets refer to is the plain arrival.
unset_timing_derate

proc summary {arrivals} {
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  return [format "%d %.1f %.1f %.1f" $count [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

# registers and macros apart, since the macros are clocked ahead of the registers
foreach clock {core_clk reg_clk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *fakeram* $cell]} {
      lappend macros $arrival
    } elseif {![string match *ICG* $cell]} {
      lappend registers $arrival
    }
  }
  puts "latency $corner $clock registers [summary $registers]"
  if {[llength $macros]} {
    puts "latency $corner $clock macros [summary $macros]"
  }
}
