set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set channel $::env(MACRO_CHANNEL)

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}
lassign [master_size fakeram_256x64] bank_width
lassign [master_size fakeram_256x128] wide_width
set gram_row [expr {4 * $bank_width + 2 * $channel}]
set wide_row [expr {$gram_row + $::env(REGISTER_GAP)}]

# Offsets count from the core's lower left corner, never from the die width,
# so rev2 keeps every pin of the base.
proc spread_pins {ports side layer from to} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set left [expr {[[$block getCoreArea] xMin] / $dbu}]
  set bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
  set top [expr {[[$block getDieArea] yMax] / $dbu}]
  set count [llength $ports]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set offset $from
  foreach port $ports {
    switch $side {
      west { set location [list 0 [expr {$bottom + $offset}]] }
      north { set location [list [expr {$left + $offset}] $top] }
      south { set location [list [expr {$left + $offset}] 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# west: gram stream, over the middle of the band between the gram bank rows
set band_middle [expr {[$core dy] / $dbu / 2}]
spread_pins [port_names {gram_valid gram_last gram_ready gram_data[*]}] west M4 \
  [expr {$band_middle - 34}] [expr {$band_middle + 34}]

# north: register port over the gap between the gram banks and the wide row
spread_pins [port_names {reg_req reg_write reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*] clk_reg rst_reg_n}] \
  north M5 [expr {$gram_row + 1.5}] [expr {$wide_row - 1.5}]

# north: test ports over the second gram channel, core clock over the first wide channel
set test_channel [expr {3 * $bank_width + $channel}]
spread_pins [port_names {scan_en test_mode scan_in[*] scan_out[*]}] north M5 \
  [expr {$test_channel + 1.5}] [expr {$test_channel + $channel - 1.5}]
set clock_channel [expr {$wide_row + $wide_width}]
spread_pins [port_names {clk_core rst_core_n}] north M5 \
  [expr {$clock_channel + $channel / 2 - 1}] [expr {$clock_channel + $channel / 2 + 1}]

# south: report stream, west of the report buffers
spread_pins [port_names {rpt_start rpt_ready rpt_valid rpt_last rpt_done rpt_data[*]}] south M5 \
  [expr {$::env(REPORT_BUFFER_X) - 42}] [expr {$::env(REPORT_BUFFER_X) - 4}]
