# Failing hold endpoints by cause, in both modes at both corners: scan shift
# links, ports against their budgets, macros, clock gate enables, and register
# paths within one root clock gate's branch or between two branches.

# the root clock gate (or clock port) above a clock pin, through the tree's
# buffers and the leaf clock gates
proc root_branch {net} {
  global root_of
  if {[info exists root_of($net)]} { return $root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root "port [$bterm getName]" }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input [$candidate getNet] ; break }
    }
    if {$input eq ""} { set root "cell [$inst getName]" ; break }
    set above [root_branch $input]
    # a clock gate directly on a port's net is a root gate
    if {[string match ICG* $master] && [string match "port *" $above]} {
      set root "gate [$inst getName]"
    } else {
      set root $above
    }
  }
  set root_of($net) $root
  return $root
}

proc pin_branch {pin} {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm clk] }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
  return [root_branch [$clock_pin getNet]]
}

proc hold_class {start end} {
  if {[get_property $end is_port] || [get_property $start is_port]} { return port }
  set end_inst [sta::sta_to_db_inst [get_property $end instance]]
  set start_inst [sta::sta_to_db_inst [get_property $start instance]]
  set end_pin [get_property $end lib_pin_name]
  if {[[$end_inst getMaster] isBlock] || [[$start_inst getMaster] isBlock]} { return macro }
  if {$end_pin eq "SI"} { return scan }
  if {[string match ICG* [[$end_inst getMaster] getName]]} { return gate_enable }
  if {[pin_branch $start] eq [pin_branch $end]} { return within_branch }
  return between_branches
}

# prints one line a class: endpoints below 0 and below the repair's margin
proc hold_classes {stage margin} {
  global root_of
  array unset root_of
  set classes {scan port macro gate_enable within_branch between_branches}
  foreach class $classes {
    set failing($class) {}
    set marginal($class) {}
    set worst($class) 0.0
  }
  set report [open $::env(REPORTS_DIR)/${stage}_hold_classes.txt w]
  foreach scene {fast slow shift_fast shift_slow} {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
      set end [get_property $path_end endpoint]
      set start [get_property $path_end startpoint]
      set slack [get_property $path_end slack]
      set class [hold_class $start $end]
      set name [get_full_name $end]
      puts $report [format "%s %s %.1f %s %s" $scene $class $slack [get_full_name $start] $name]
      dict set marginal($class) $name 1
      if {$slack < 0} { dict set failing($class) $name 1 }
      set worst($class) [expr {min($worst($class), $slack)}]
    }
  }
  close $report
  set total 0
  set total_marginal 0
  foreach class $classes {
    puts [format "%s hold class %s: %d endpoints below 0, worst %.1f ps, %d below %.0f ps" $stage $class \
      [dict size $failing($class)] $worst($class) [dict size $marginal($class)] $margin]
    incr total [dict size $failing($class)]
    incr total_marginal [dict size $marginal($class)]
  }
  puts [format "%s hold classes: %d endpoints below 0, %d below %.0f ps" $stage $total $total_marginal $margin]
}
