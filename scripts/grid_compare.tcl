# Static drop of a candidate supply grid at the floorplan, macros only.
# The floorplan database loses its standard cells, keeps macros and taps, and
# gets the grid of the script PDN in place of its own. The macros draw their
# typical-corner power at an input activity of 0.2, and the grid analysis
# uses the kit's wire and via resistances (M8 and M9 from the extraction
# rules). The figure only ranks grids against each other: it is not the
# sign-off drop, which adds the cells and the workload's activity.
#   ODB=2_floorplan.odb PDN=grid.tcl OUT=prefix
source [file join [file dirname [info script]] design.tcl]

read_db $::env(ODB)
read_kit_liberty TT
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "grid_compare: $removed standard cells removed"

pdngen -ripup
source $::env(PDN)
pdngen

foreach {layer ohms} {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
                      M6 1.18619E-02 M7 1.25311E-02 M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $ohms -capacitance 1e-10
}
foreach {via ohms} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02
                    V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
  set_layer_rc -via $via -resistance $ohms
}
set_power_activity -input -activity 0.2
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT).$net.csv
}
