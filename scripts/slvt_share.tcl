source [file join [file dirname [info script]] design.tcl]

set check slvt_share
set failures {}

if {[catch {
  set limit [env_or SLVT_LIMIT 32]
  set block [read_design]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] in {tap filler macro}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set percent [expr {100.0 * $slvt / $cells}]
  if {$percent > $limit} {
    lappend failures [format "%.2f%% of cells are SLVT, over %s%%" $percent $limit]
  }
} message]} {
  cannot_run $check $message
}

finish $check $failures [format "%.1f%% SLVT (%d of %d cells, limit %s%%)" $percent $slvt $cells $limit]
