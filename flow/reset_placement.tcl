# Each reset synchronizer goes to the row under its reset pin, so that the raw
# reset net stays a few microns long. Placement had put the core synchronizer's
# two stages 100 um apart, and its raw reset then ran 240 um beside switching
# wires, where the router warned that coupling could clear the core in mid-report.
set block [ord::get_db_block]
set used_rows {}

foreach {port prefix} {rst_core_n u_core_reset. rst_reg_n u_reg_reset.} {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend cells $inst }
  }

  # with the inverter that synthesis puts between the last stage and the bypass
  set net [[[$block findInst ${prefix}u_bypass] findITerm B2] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || $driver in $cells || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }

  # the nearest row that holds the group, which may be a macro channel beside the pin
  set target ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width || [$row getName] in $used_rows} continue
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$target eq "" || $distance < [lindex $target 0]} {
      set target [list $distance $x [$box yMin] [[$row getSite] getWidth] [$box xMin] [$row getName]]
    }
  }
  lassign $target distance x y site row_start row_name
  lappend used_rows $row_name
  set x [expr {$x - ($x - $row_start) % $site}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "reset synchronizer $prefix: [llength $cells] cells under $port"
}

# core reset tree
# The placer buffered the synchronized reset from where it had put the
# synchronizer, so once the synchronizer has moved that tree starts with a
# long run back to its old root. Its buffers are removed, and the repair
# after global placement builds the tree again from the synchronizer's place.
set tree {}
set nets [list [[[$block findInst u_core_reset.u_bypass] findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    lappend tree [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $tree] > 0} {
  remove_buffers {*}$tree
}
puts "core reset tree: [llength $tree] buffers removed"
