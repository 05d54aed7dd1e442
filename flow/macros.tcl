set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $dbu}]
set bottom [expr {[$core yMin] / $dbu}]
set top [expr {[$core yMax] / $dbu}]

proc macros_of {master pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# A pair is a mirrored macro, a channel and a plain one, so both pin edges face
# the channel. The channels get no rows (taps.tcl). Returns the x after the row.
proc place_pairs {names x y channel} {
  set index 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$index % 2 == 0} {
      place_macro -macro_name $name -location [list $x $y] -orientation MY
      set x [expr {$x + $width + $channel}]
    } else {
      place_macro -macro_name $name -location [list $x $y] -orientation R0
      set x [expr {$x + $width}]
    }
    $inst setPlacementStatus FIRM
    incr index
  }
  return $x
}

set channel $::env(MACRO_CHANNEL)

# gram banks 0 to 3 on the north edge and 4 to 7 on the south edge, at the west end
set banks [macros_of fakeram_256x64 *]
set bank_height [expr {[[[$block findInst [lindex $banks 0]] getMaster] getHeight] / $dbu}]
set gram_end [place_pairs [lrange $banks 0 3] $left [expr {$top - $bank_height}] $channel]
place_pairs [lrange $banks 4 7] $left $bottom $channel

# beam-gain tables beside the cholesky unit, then the candidate stack, on the north edge
set wide [concat [macros_of fakeram_256x128 u_cholesky_update.*] [macros_of fakeram_256x128 u_search_control.*]]
set wide_height [expr {[[[$block findInst [lindex $wide 0]] getMaster] getHeight] / $dbu}]
place_pairs $wide [expr {$gram_end + $::env(REGISTER_GAP)}] [expr {$top - $wide_height}] $channel

# report buffers on the south edge, east of the rpt_ pins
place_pairs [macros_of fakeram7_128x64 *] [expr {$left + $::env(REPORT_BUFFER_X)}] $bottom $channel
