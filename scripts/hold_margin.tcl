# Hold slack of every endpoint near the limit at the fast corner, on the
# flow's placement estimate and on the flow's extraction, against the same
# endpoints on a sign-off run's parasitics. The difference is what the
# repair's hold margin must cover.
source [file join [file dirname [info script]] design.tcl]

set check hold_margin
if {[catch {
  need_file $::env(DEF)
  need_file $::env(SIGNOFF_SPEF)
  need_file $::env(FLOW_SPEF)
  read_kit
  read_def $::env(DEF)
  read_kit_liberty FF
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_ROOT)/flow/wire_rc.tcl
} message]} {
  cannot_run $check $message
}

proc endpoint_slacks {} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 60 -group_path_count 200000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

read_spef $::env(SIGNOFF_SPEF)
set signoff [endpoint_slacks]
if {[dict size $signoff] == 0} { cannot_run $check "no endpoint within 60 ps on the sign-off parasitics" }

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

proc worst_line {name slacks} {
  set worst ""
  dict for {endpoint slack} $slacks {
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $endpoint $slack] }
  }
  return [format "%s: worst hold slack %.1f ps at %s" $name [lindex $worst 1] [lindex $worst 0]]
}

set lines [list [worst_line sign-off $signoff]]
foreach {name setup} {placement {estimate_parasitics -placement} extraction {read_spef $::env(FLOW_SPEF)}} {
  eval $setup
  set flow [endpoint_slacks]
  set deltas {}
  dict for {endpoint slack} $signoff {
    if {[dict exists $flow $endpoint]} { lappend deltas [expr {[dict get $flow $endpoint] - $slack}] }
  }
  if {[llength $deltas] == 0} { cannot_run $check "no common endpoint on the $name parasitics" }
  lappend lines [worst_line $name $flow]
  set mean [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]
  lappend lines [format "%s minus sign-off, %d endpoints: mean %+.1f ps, 99%% %+.1f ps, 99.9%% %+.1f ps, largest %+.1f ps" \
    $name [llength $deltas] $mean [quantile $deltas 0.99] [quantile $deltas 0.999] [tcl::mathfunc::max {*}$deltas]]
}
foreach line $lines { puts "$check: $line" }
finish $check {} "[dict size $signoff] endpoints within 60 ps at sign-off"
