source [file join [file dirname [info script]] design.tcl]

set check clock_tree
set failures {}
set figures {}

if {[catch {
  set block [read_design]
  read_kit_liberty [env_or CORNER SS]
  set sdc [env_or SDC constraints/func.sdc]
  need_file $sdc
  read_sdc $sdc

  # a built tree drives most register clock pins from buffers or inverters
  set registers 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {![is_register [cell_kind [$inst getMaster]]] || [is_spare $inst]} {
      continue
    }
    incr registers
    set driver [net_driver [[iterm_of $inst CLK] getNet]]
    if {[string match *dbITerm* $driver] && [cell_kind [[$driver getInst] getMaster]] in {buffer inverter}} {
      incr buffered
    }
  }
  set built [expr {$registers > 0 && $buffered > $registers / 2}]
  set propagated [env_or PROPAGATED auto]
  if {$propagated eq "auto"} {
    set propagated $built
  } elseif {$propagated && !$built} {
    lappend failures "no clock tree: $buffered of $registers register clock pins are driven by a buffer"
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
    set spef [env_or SPEF ""]
    if {$spef ne ""} {
      need_file $spef
      read_spef $spef
    } elseif {[llength [$block getRows]]} {
      source [platform_dir]/setRC.tcl
      estimate_parasitics -placement
    }
  }
  lappend figures [expr {$propagated ? "propagated clocks" : "ideal clocks (no tree yet)"}]

  set max_skew [env_or MAX_SKEW_PS ""]
  set max_latency [env_or MAX_LATENCY_PS ""]
  foreach name [env_or CLOCKS {core_clk reg_clk}] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      lappend failures "no clock $name in $sdc"
      continue
    }
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    set late {}
    set early {}
    set macros {}
    foreach pin $pins {
      set late_arrival [get_property $pin arrival_max_rise]
      set early_arrival [get_property $pin arrival_min_rise]
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macros $late_arrival
      } else {
        lappend late $late_arrival
        lappend early $early_arrival
      }
    }
    if {![llength $late]} {
      lappend failures "clock $name reaches no register"
      continue
    }
    # ideal clocks reach every register at the source latency, and the timer's
    # arrivals on unbuffered nets mean nothing, so only the counts are given
    if {!$propagated} {
      lappend figures "$name [llength $late] registers and [llength $macros] macros"
      continue
    }
    set longest [tcl::mathfunc::max {*}$late]
    set shortest [tcl::mathfunc::min {*}$early]
    set skew [expr {$longest - [tcl::mathfunc::min {*}$late]}]
    set line [format "%s %d registers, latency %.1f to %.1f ps, skew %.1f ps" $name [llength $late] $shortest $longest $skew]
    if {[llength $macros]} {
      append line [format ", %d macros at %.1f to %.1f ps" [llength $macros] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    lappend figures $line
    if {$max_skew ne "" && $skew > $max_skew} {
      lappend failures [format "%s skew %.1f ps is over %s ps" $name $skew $max_skew]
    }
    if {$max_latency ne "" && $longest > $max_latency} {
      lappend failures [format "%s latency %.1f ps is over %s ps" $name $longest $max_latency]
    }
  }
} message]} {
  cannot_run $check $message
}

finish $check $failures [join $figures ", "]
