# Spare cells for metal-only fixes: one group at the centre of each square of
# SPARE_PITCH um over the core, on the nearest row. Every input is tied low by
# the group's own tie cell. Gates are dont_touch so repair keeps them; the flop
# stays free, since a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# the kit has no 2:1 mux; the AO22 with one of the inverters makes one
set spare_kinds {
  inv INVx2_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi AOI22x1_ASAP7_75t_R 1
  oai OAI22x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 1
  buf BUFx4_ASAP7_75t_R 1
  flop DFFHQNx1_ASAP7_75t_R 1
}

# the nearest row position to a point, clamped to the row's span
proc nearest_row_point {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set clamped [expr {min(max($x, [$box xMin]), [$box xMax] - 5000)}]
    set distance [expr {abs($clamped - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $clamped [$box yMin] [[$row getSite] getWidth] [$box xMin]]
    }
  }
  lassign $best distance px py site start
  return [list [expr {$px - ($px - $start) % $site}] $py]
}

# both outlines take the groups of the base core, so the spares keep their names in rev2
set die [$block getDieArea]
set base_width [expr {round($::env(BASE_DIE_WIDTH) * $dbu) - ([$die dx] - [$core dx])}]
set columns [expr {int(ceil(double($base_width) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set group [format "spare_%d_%d" $column $row]
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    lassign [nearest_row_point $block $x $y] x y

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    incr count

    foreach {kind name number} $spare_kinds {
      set master [[ord::get_db] findMaster $name]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${group}_${kind}$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        set x [expr {$x + [$master getWidth]}]
        incr count
      }
    }
  }
}
global_connect
puts "spares: $count cells in [expr {$columns * $rows}] groups at a pitch of $::env(SPARE_PITCH) um"
