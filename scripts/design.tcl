proc platform_dir {} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    return $::env(PLATFORM_DIR)
  }
  return $::env(FLOW_HOME)/platforms/asap7
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

proc read_kit {} {
  set lef [platform_dir]/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
    read_lef $lef/$macro.lef
  }
}

# liberty of one corner (SS, TT or FF)
proc read_kit_liberty {corner} {
  set lib [platform_dir]/lib/NLDM
  suppress_message STA 1212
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
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# layout or netlist
proc read_design {} {
  set def [env_or DEF ""]
  set netlist [env_or NETLIST ""]
  if {$def ne ""} {
    need_file $def
    if {[file extension $def] eq ".odb"} {
      read_db $def
    } else {
      read_kit
      read_def $def
    }
  } elseif {$netlist ne ""} {
    need_file $netlist
    read_kit
    suppress_message ORD 2011
    read_verilog $netlist
    link_design [env_or TOP qujing]
  } else {
    error "no design given (DEF or NETLIST)"
  }
  return [ord::get_db_block]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# cell kinds
proc cell_kind {master} {
  set name [$master getName]
  if {[info exists ::cell_kinds($name)]} {
    return $::cell_kinds($name)
  }
  set kind logic
  switch -glob -- $name {
    SDF* {set kind scan}
    DFF* {set kind flop}
    DHL* - DLL* {set kind latch}
    ICG* {set kind gate}
    BUF* - HB* {set kind buffer}
    INV* - CKINV* {set kind inverter}
    TIEHI* {set kind tie_high}
    TIELO* {set kind tie_low}
  }
  switch -- [$master getType] {
    CORE_WELLTAP {set kind tap}
    CORE_SPACER {set kind filler}
  }
  if {[$master isBlock]} {
    set kind macro
  }
  set ::cell_kinds($name) $kind
  return $kind
}

# spare cells wait, inputs tied, for a metal-only fix, and take no part in the function
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_register {kind} {
  return [expr {$kind eq "scan" || $kind eq "flop"}]
}

proc iterm_of {inst pin} {
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    return NULL
  }
  return [$inst getITerm $mterm]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc object_name {object} {
  if {[string match *dbITerm* $object]} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

# source through buffers and inverters: {port|pin|tie_high|tie_low|open object inversions}
proc trace_source {net} {
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return [list open NULL $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list open NULL $inversions]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port $driver $inversions]
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    switch -- $kind {
      buffer {}
      inverter {incr inversions}
      tie_high - tie_low {
        return [list $kind $driver $inversions]
      }
      default {
        return [list pin $driver $inversions]
      }
    }
    set net [[iterm_of $inst A] getNet]
  }
  error "buffer loop behind net [$net getName]"
}

# clock root of a clock pin: {root gates gates_with_enable_tied_high}
proc trace_clock {iterm} {
  set gates {}
  set always_on {}
  set net [$iterm getNet]
  for {set step 0} {$step < 20} {incr step} {
    if {$net ne "NULL" && [info exists ::clock_cache([$net getName])]} {
      lassign $::clock_cache([$net getName]) root upper_gates upper_on
      return [list $root [concat $gates $upper_gates] [concat $always_on $upper_on]]
    }
    lassign [trace_source $net] kind source
    if {$kind eq "port"} {
      set root [$source getName]
      break
    }
    if {$kind ne "pin"} {
      set root $kind
      break
    }
    set inst [$source getInst]
    if {[cell_kind [$inst getMaster]] ne "gate"} {
      set root [object_name $source]
      break
    }
    lappend gates [$inst getName]
    if {[lindex [trace_source [[iterm_of $inst ENA] getNet]] 0] eq "tie_high"} {
      lappend always_on [$inst getName]
    }
    set net [[iterm_of $inst CLK] getNet]
  }
  if {$step == 20} {
    error "clock gate loop behind [object_name $iterm]"
  }
  set result [list $root $gates $always_on]
  set first [$iterm getNet]
  if {$first ne "NULL"} {
    set ::clock_cache([$first getName]) $result
  }
  return $result
}

# utilization without fill and decap (LEF class CORE SPACER)
proc utilization {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    switch -- [cell_kind $master] {
      filler {}
      macro {set macros [expr {$macros + $area}]}
      default {set cells [expr {$cells + $area}]}
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "no core area (no rows)"
  }
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] \
    [expr {$cells / $scale}] [expr {$macros / $scale}] [expr {$core_area / $scale}]]
}

proc finish {check failures figure} {
  foreach failure $failures {
    puts "  $failure"
  }
  if {[llength $failures]} {
    puts "FAIL $check: [llength $failures] [expr {[llength $failures] == 1 ? {problem} : {problems}}], $figure"
    exit 1
  }
  puts "PASS $check: $figure"
  exit 0
}

proc cannot_run {check message} {
  puts "FAIL $check: cannot run: $message"
  exit 2
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc scan_stitched {block} {
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      if {[llength [[$bterm getNet] getITerms]]} {
        return 1
      }
    }
  }
  return 0
}

# inversion of the gate that holds scan_out in func
proc gate_inversion {inst} {
  switch -glob -- [[$inst getMaster] getName] {
    AND* - OR* {return 0}
    NAND* - NOR* {return 1}
  }
  error "scan output through [[$inst getMaster] getName] ([$inst getName])"
}

# flop behind a scan output: {inst inversions}
proc scan_out_source {bterm} {
  lassign [trace_source [$bterm getNet]] kind source inversions
  if {$kind ne "pin"} {
    return [list NULL 0]
  }
  set inst [$source getInst]
  if {[is_register [cell_kind [$inst getMaster]]]} {
    return [list $inst $inversions]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input getIoType] ne "INPUT" || [$input getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [trace_source [$input getNet]] input_kind input_source input_inversions
    if {$input_kind eq "pin" && [is_register [cell_kind [[$input_source getInst] getMaster]]]} {
      lappend found [list [$input_source getInst] [expr {$inversions + $input_inversions + [gate_inversion $inst]}]]
    }
  }
  if {[llength $found] != 1} {
    return [list NULL 0]
  }
  return [lindex $found 0]
}

# stitched chains and their problems
proc trace_chains {block} {
  set problems {}
  set heads {}
  set loose {}
  array set next {}
  set scan_count 0
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "scan"} {
      continue
    }
    incr scan_count
    lassign [trace_source [[iterm_of $inst SI] getNet]] kind source inversions
    if {$kind eq "port" && [string match scan_in* [$source getName]]} {
      lappend heads [list [bus_index [$source getName]] $inst $inversions]
    } elseif {$kind eq "pin" && [cell_kind [[$source getInst] getMaster]] eq "scan"} {
      lappend next([[$source getInst] getName]) [list $inst $inversions]
    } else {
      lappend loose "[$inst getName] ($kind [expr {$source eq {NULL} ? {} : [object_name $source]}])"
    }
  }
  if {[llength $loose]} {
    lappend problems "[llength $loose] scan inputs are not stitched, such as [join [lrange $loose 0 2] {, }]"
  }

  array set outputs {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lassign [scan_out_source $bterm] inst inversions
      if {$inst eq "NULL"} {
        lappend problems "[$bterm getName] is not driven by a flop"
      } else {
        set outputs([$inst getName]) [list [$bterm getName] $inversions]
      }
    }
  }

  set chains {}
  set seen 0
  foreach head [lsort -integer -index 0 $heads] {
    lassign $head index inst inversions
    set flops {}
    array unset visited
    while 1 {
      set name [$inst getName]
      if {[info exists visited($name)]} {
        lappend problems "chain $index loops at $name"
        break
      }
      set visited($name) 1
      lappend flops $inst
      if {[iterm_of $inst QN] ne "NULL"} {
        incr inversions
      }
      if {![info exists next($name)]} {
        break
      }
      if {[llength $next($name)] > 1} {
        lappend problems "chain $index forks after $name"
      }
      lassign [lindex $next($name) 0] inst step
      incr inversions $step
    }
    incr seen [llength $flops]
    set tail [lindex $flops end]
    set scan_out ""
    if {[info exists outputs([$tail getName])]} {
      lassign $outputs([$tail getName]) scan_out step
      incr inversions $step
      if {[bus_index $scan_out] != $index} {
        lappend problems "scan_in\[$index\] comes out at $scan_out"
      }
    } else {
      lappend problems "chain $index ends at [$tail getName], which drives no scan output"
    }
    set domains {}
    foreach flop $flops {
      set root [lindex [trace_clock [iterm_of $flop CLK]] 0]
      if {[lsearch -exact $domains $root] < 0} {
        lappend domains $root
      }
    }
    lappend chains [dict create index $index flops $flops inversions $inversions \
      domains $domains scan_out $scan_out tail $tail]
  }
  if {$seen != $scan_count} {
    lappend problems "[expr {$scan_count - $seen}] of $scan_count scan flops are on no chain"
  }
  return [list $chains $problems]
}

# loads behind buffers and inverters, scan inputs and the scan output gates left out
proc functional_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [drives_scan_out $inst]} continue
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      set output [net_of_output $inst]
      set loads [concat $loads [functional_loads $output]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc drives_scan_out {inst} {
  set net [net_of_output $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc net_of_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# first synchronizer stage: D straight from a flop of another clock, and its output read only by
# the D pin of a flop of its own clock; a data capture of a handshake is read by logic, so is not one
proc first_sync_stage {inst} {
  lassign [trace_source [[iterm_of $inst D] getNet]] kind source
  if {$kind ne "pin"} {
    return 0
  }
  set from [$source getInst]
  if {![is_register [cell_kind [$from getMaster]]]} {
    return 0
  }
  set own [lindex [trace_clock [iterm_of $inst CLK]] 0]
  set other [lindex [trace_clock [iterm_of $from CLK]] 0]
  if {$own eq $other} {
    return 0
  }
  set loads [functional_loads [net_of_output $inst]]
  if {[llength $loads] == 0} {
    return 1
  }
  foreach load $loads {
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![is_register [cell_kind [$next getMaster]]]} {
      return 0
    }
    if {[lindex [trace_clock [iterm_of $next CLK]] 0] ne $own} {
      return 0
    }
  }
  return 1
}

# flops left out of scan: {total scan allowed rejected latches}
proc nonscan_flops {block port_flop_outputs} {
  set port_flops {}
  foreach port $port_flop_outputs {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    lassign [trace_source [$bterm getNet]] kind source
    if {$kind eq "pin"} {
      lappend port_flops [[$source getInst] getName]
    }
  }

  set total 0
  set scan 0
  set plain {}
  set latches {}
  array set reset_driven {}
  foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "latch"} {
      lappend latches [$inst getName]
      continue
    }
    if {![is_register $kind] || [is_spare $inst]} {
      continue
    }
    incr total
    if {$kind eq "scan"} {
      incr scan
      continue
    }
    lappend plain $inst
    foreach pin {RESETN SETN} {
      set iterm [iterm_of $inst $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [trace_source [$iterm getNet]] async_kind async_source
      if {$async_kind eq "port" && [string match rst_* [$async_source getName]]} {
        set reset_driven([$inst getName]) 1
      }
    }
  }

  set allowed {}
  set rejected {}
  foreach inst $plain {
    set name [$inst getName]
    if {[lsearch -exact $port_flops $name] >= 0} {
      lappend allowed "$name (port flop)"
      continue
    }
    lassign [trace_source [[iterm_of $inst D] getNet]] kind source
    set synchronizer 0
    if {[info exists reset_driven($name)]} {
      if {$kind eq "tie_high" || $kind eq "tie_low"} {
        set synchronizer 1
      } elseif {$kind eq "pin" && [info exists reset_driven([[$source getInst] getName])]} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      lappend allowed "$name (reset synchronizer)"
    } else {
      lappend rejected "$name ([[$inst getMaster] getName])"
    }
  }
  return [list $total $scan $allowed $rejected $latches]
}

# scan rules; the chain file (index length inversions) feeds the shift simulation
proc check_scan {block chain_file} {
  set failures {}
  set figures {}
  lassign [nonscan_flops $block {gram_ready rpt_valid rpt_done reg_ack}] total scan allowed rejected latches
  lappend figures "scan flops $scan of $total"
  foreach entry $allowed {
    puts "  non-scan $entry"
  }
  foreach entry [lrange $rejected 0 9] {
    lappend failures "non-scan flop $entry"
  }
  if {[llength $rejected] > 10} {
    lappend failures "[expr {[llength $rejected] - 10}] more non-scan flops"
  }
  foreach entry $latches {
    lappend failures "latch $entry"
  }

  # every clock gate must open in shift, or its flops cannot shift
  set gates 0
  set closed {}
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "gate"} {
      continue
    }
    incr gates
    lassign [trace_source [[iterm_of $inst SE] getNet]] kind source
    if {$kind ne "port" || [$source getName] ni {scan_en test_mode}} {
      lappend closed [$inst getName]
    }
  }
  if {[llength $closed]} {
    lappend failures "[llength $closed] of $gates clock gates have no test enable from scan_en, such as [join [lrange $closed 0 2] {, }]"
  }

  if {![scan_stitched $block]} {
    if {$chain_file ne ""} {
      lappend failures "chains are not stitched"
    }
    lappend figures "chains not stitched"
    return [list $failures $figures]
  }

  set target [env_or CHAIN_TARGET 600]
  lassign [trace_chains $block] chains problems
  lappend failures {*}$problems
  array set lengths {}
  set lines {}
  foreach chain $chains {
    set index [dict get $chain index]
    set length [llength [dict get $chain flops]]
    set domains [dict get $chain domains]
    set inversions [dict get $chain inversions]
    puts "  chain $index: $length flops, [join $domains {, }], [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
    lappend lines "$index $length $inversions"
    if {[llength $domains] != 1} {
      lappend failures "chain $index mixes clocks [join $domains {, }]"
    }
    if {$length > 1.1 * $target} {
      lappend failures "chain $index has $length flops, over [expr {round(1.1 * $target)}]"
    }
    lappend lengths([lindex $domains 0]) $length
    if {[first_sync_stage [dict get $chain tail]]} {
      lappend failures "chain $index ends on synchronizer stage [[dict get $chain tail] getName]"
    }
  }
  foreach domain [array names lengths] {
    set spread [expr {[tcl::mathfunc::max {*}$lengths($domain)] - [tcl::mathfunc::min {*}$lengths($domain)]}]
    if {$spread > 0.1 * $target} {
      lappend failures "chains of $domain differ by $spread flops"
    }
  }
  lappend figures "[llength $chains] chains"
  if {$chain_file ne ""} {
    file mkdir [file dirname $chain_file]
    set out [open $chain_file w]
    puts $out [join $lines \n]
    close $out
  }
  return [list $failures $figures]
}
