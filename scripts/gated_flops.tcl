source [file join [file dirname [info script]] design.tcl]

set check gated_flops
set failures {}

if {[catch {
  set limit [env_or GATED_LIMIT 90]
  set block [read_design]
  set flops 0
  set gated 0
  array set ungated {}
  foreach inst [$block getInsts] {
    if {![is_register [cell_kind [$inst getMaster]]] || [is_spare $inst]} {
      continue
    }
    incr flops
    lassign [trace_clock [iterm_of $inst CLK]] root gates always_on
    if {[llength $gates] > [llength $always_on]} {
      incr gated
    } else {
      lappend ungated($root) [$inst getName]
    }
  }
  if {$flops == 0} {
    error "no flops"
  }
  foreach root [lsort [array names ungated]] {
    set names $ungated($root)
    puts "  [llength $names] ungated on $root, such as [join [lrange $names 0 4] {, }]"
  }
  set percent [expr {100.0 * $gated / $flops}]
  if {$percent < $limit} {
    lappend failures [format "%.2f%% of flops are gated, under %s%%" $percent $limit]
  }
} message]} {
  cannot_run $check $message
}

finish $check $failures [format "%.1f%% of flops behind a clock gate (%d of %d, limit %s%%)" $percent $gated $flops $limit]
