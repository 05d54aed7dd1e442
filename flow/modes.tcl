# Both modes in one session, so that repair also sees the hold paths of scan
# shift (scan inputs, scan outputs and the resets from their pins), which the
# functional mode holds still by case analysis. Naming the first mode drops its
# constraints, so the functional file is read again after it.
proc time_both_modes {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(QUJING_SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(QUJING_SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
  set_scene slow
}
