# cells, taps and macros over the core, as CORE_UTILIZATION counts them; the
# other outline's figure takes the same cells over its own core
proc outline_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP BLOCK}} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set margin [expr {$::env(DIE_WIDTH) * $dbu - [$core dx]}]
  set figures {}
  foreach {outline die_width} [list base $::env(BASE_DIE_WIDTH) rev2 [expr {0.96 * $::env(BASE_DIE_WIDTH)}]] {
    set area [expr {($die_width * $dbu - $margin) * [$core dy]}]
    dict set figures $outline [expr {100.0 * $cells / $area}]
    puts [format "%s utilization in the %s outline: %.1f%%" $stage $outline [dict get $figures $outline]]
  }
  return $figures
}
