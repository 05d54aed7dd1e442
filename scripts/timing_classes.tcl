# Failing setup endpoints at SS of a placed layout, by class, on placement
# parasitics with ideal clocks.
#   DEF=3_place.def SDC=3_place.sdc [LIMIT=ps, default 0] [PATHS=file]
source [file join [file dirname [info script]] design.tcl]

need_file [env_or SDC ""]
read_design
read_kit_liberty SS
read_sdc $::env(SDC)
set ::env(PLATFORM_DIR) [platform_dir]
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
estimate_parasitics -placement
set limit [env_or LIMIT 0]

proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} { return crossing }
  if {[string match */ENA $end] || [string match */ENA* $end]} { return "gate enable" }
  if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} { return port }
  set end_inst [file dirname $end]
  set start_inst [file dirname $start]
  if {![string equal $end_inst .] && [llength [get_cells -quiet $end_inst]]} {
    if {[string match "fakeram*" [get_property [get_cells $end_inst] ref_name]]} { return "macro input" }
  }
  if {![string equal $start_inst .] && [llength [get_cells -quiet $start_inst]]} {
    if {[string match "fakeram*" [get_property [get_cells $start_inst] ref_name]]} { return "macro output" }
  }
  if {[string match *u_cholesky_update* $end]} { return "factor unit" }
  if {[string match *u_projection* $end]} { return "projection lanes" }
  return other
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$limit * 1.0}] -sort_by_slack]
set counts [dict create]
set worst [dict create]
set example [dict create]
set listing {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set class [path_class $start $end $start_clock $end_clock]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$start -> $end"
  }
  lappend listing [format "%8.1f  %-18s %s -> %s" $slack $class $start $end]
}

puts [format "setup wns %.1f ps, tns %.1f ps, %d endpoints below %s ps" \
  [worst_slack -max] [total_negative_slack -max] [llength $paths] $limit]
foreach class [dict keys $counts] {
  puts [format "class %-18s %6d endpoints, worst %7.1f ps: %s" $class [dict get $counts $class] \
    [dict get $worst $class] [dict get $example $class]]
}
if {[env_or PATHS ""] ne ""} {
  set out [open $::env(PATHS) w]
  puts $out [join $listing \n]
  close $out
}
