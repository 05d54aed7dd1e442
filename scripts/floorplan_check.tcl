source [file join [file dirname [info script]] design.tcl]

set check floorplan_check
set failures {}
set figures {}

if {[catch {
  set outline [env_or OUTLINE base]
  if {$outline ni {base rev2}} {
    error "OUTLINE must be base or rev2, not $outline"
  }

  # flow settings, the platform's first; plain assignments only
  set config [env_or FLOW_CONFIG flow/config.mk]
  need_file $config
  array set settings {}
  foreach file [list [platform_dir]/config.mk $config] {
    foreach line [split [read [open $file]] \n] {
      if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(\S+)\s*$} $line -> variable value]} {
        set settings($variable) $value
        set origin($variable) [file tail [file dirname $file]]/[file tail $file]
      }
    }
  }

  set block [read_design]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grid [$block getDbUnitsPerMicron]
  # a gap to the core edge under one row height holds no row, and the macro
  # placer leaves a few tens of nanometres as it snaps, so such a gap counts as flush
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tolerance [expr {[info exists ::env(FLUSH_TOLERANCE)] ? round($::env(FLUSH_TOLERANCE) * $grid) : $row_height - 1}]

  # east keep-out, 4% of the base die width
  if {$outline eq "base"} {
    set base_width [microns $block [$die dx]]
  } elseif {[info exists ::env(BASE_DIE_WIDTH)]} {
    set base_width $::env(BASE_DIE_WIDTH)
  } elseif {[info exists settings(BASE_DIE_WIDTH)] && [string is double -strict $settings(BASE_DIE_WIDTH)]} {
    set base_width $settings(BASE_DIE_WIDTH)
  } elseif {[info exists ::env(BASE_DEF)]} {
    need_file $::env(BASE_DEF)
    set text [read [open $::env(BASE_DEF)]]
    if {![regexp {DIEAREA\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)} $text -> x0 x1]} {
      error "no DIEAREA in $::env(BASE_DEF)"
    }
    regexp {DISTANCE\s+MICRONS\s+(\d+)} $text -> base_grid
    set base_width [expr {double($x1 - $x0) / $base_grid}]
  } else {
    set base_width [expr {[microns $block [$die dx]] / 0.96}]
  }
  set strip [expr {[$die xMin] + round(0.96 * $base_width * $grid)}]
  lappend figures [format "%s die %.2f x %.2f um, strip from x = %.2f" $outline \
    [microns $block [$die dx]] [microns $block [$die dy]] [microns $block $strip]]

  # utilization
  lassign [utilization $block] percent cells macros core_area
  set limit [env_or UTILIZATION_LIMIT 56]
  lappend figures [format "utilization %.1f%%" $percent]
  if {$outline eq "rev2" && $percent > $limit} {
    lappend failures [format "utilization %.2f%% is over %s%%" $percent $limit]
  }

  # macros
  set macro_count 0
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "macro"} {
      continue
    }
    incr macro_count
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend failures "macro $name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "macro $name is [$inst getOrient], not R0 or MY"
    }
    set box [$inst getBBox]
    if {[$box xMax] > $strip} {
      lappend failures [format "macro %s reaches x = %.3f, into the east strip" $name [microns $block [$box xMax]]]
    }
    if {abs([$box xMin] - [$core xMin]) > $tolerance && abs([$box xMax] - [$core xMax]) > $tolerance
        && abs([$box yMin] - [$core yMin]) > $tolerance && abs([$box yMax] - [$core yMax]) > $tolerance} {
      lappend failures "macro $name is not flush with a core edge"
    }
  }
  lappend figures "$macro_count macros"

  # pin sides
  set side_rules {
    gram_* west
    rpt_* south
    reg_* north
    scan_* north
    test_mode north
    clk_* north
    rst_* north
  }
  set pin_count 0
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {![llength $boxes]} {
        lappend failures "supply pin $name has no shape"
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        lappend supply_layers "[$bterm getSigType] $layer"
        if {$layer ni {M8 M9}} {
          lappend failures "supply pin $name has a shape on $layer"
        }
      }
      continue
    }
    incr pin_count
    if {![llength $boxes]} {
      lappend failures "pin $name is not placed"
      continue
    }
    set x0 [[lindex $boxes 0] xMin]
    set y0 [[lindex $boxes 0] yMin]
    set x1 [[lindex $boxes 0] xMax]
    set y1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set side ""
    if {$x0 <= [$die xMin]} {
      set side west
    } elseif {$x1 >= [$die xMax]} {
      set side east
    } elseif {$y0 <= [$die yMin]} {
      set side south
    } elseif {$y1 >= [$die yMax]} {
      set side north
    }
    set wanted ""
    foreach {pattern rule_side} $side_rules {
      if {[string match $pattern $name]} {
        set wanted $rule_side
        break
      }
    }
    if {$wanted eq ""} {
      lappend failures "pin $name has no side rule"
    } elseif {$side ne $wanted} {
      lappend failures "pin $name is on the [expr {$side eq {} ? {inside} : $side}] side, not $wanted"
    }
    if {$side in {north south} && $x1 > $strip} {
      lappend failures [format "pin %s reaches x = %.3f, into the east strip" $name [microns $block $x1]]
    }
  }
  lappend figures "$pin_count pins"
  foreach type {POWER GROUND} {
    if {[lsearch -glob $supply_layers "$type *"] < 0} {
      lappend failures "no $type pin"
    }
  }

  # routing layers in the flow settings
  array set layers {}
  foreach variable [array names settings *ROUTING_LAYER] {
    set layers($variable) $settings($variable)
  }
  foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists layers($variable)]} {
      error "$variable is set nowhere"
    }
  }
  foreach variable [array names layers] {
    if {![regexp {^M(\d)$} $layers($variable) -> level]} {
      error "$variable = $layers($variable) in $origin($variable) cannot be read"
    }
    if {$level < 1 || $level > 7} {
      lappend failures "$variable = $layers($variable) ($origin($variable)) is outside M1 to M7"
    }
  }
  lappend figures "signals $layers(MIN_ROUTING_LAYER) to $layers(MAX_ROUTING_LAYER)"

  # scan
  lassign [check_scan $block ""] scan_failures scan_figures
  lappend failures {*}$scan_failures
  lappend figures {*}$scan_figures
} message]} {
  cannot_run $check $message
}

finish $check $failures [join $figures ", "]
