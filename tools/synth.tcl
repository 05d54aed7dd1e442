set out [lindex $argv 0]
set lanes [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count $::env(NUM_CORES)

# slow corner; the first file sets ps and fF, so the macros come last
foreach group {AO_RVT INVBUF_RVT OA_RVT SEQ_RVT SIMPLE_RVT AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_2*.lib*]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# DFFHQx4 has no scan twin and the scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx*DC*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep the names and values of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register banks, beside the root gates that the RTL places
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

read_rtl -top qujing -parameter LANES=$lanes $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc
# The synchronized core reset reaches some 12,000 registers through a buffer
# tree that layout builds from the synchronizer beside its pin, up to 430 ps
# at SS in rev2. Synthesis sees none of it and had merged the reset into deep
# cones, so the paths behind the synchronizer are held to what the tree leaves
# of the period with the placement target of +50 ps.
set_max_delay 400 -through [get_pins u_core_reset.u_bypass/Y]
# port budgets count from the mean clock arrival at the registers, so no tree
# delay comes off the port paths
set_propagated_clock [all_clocks]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/qujing.v
write_hints $out/hints
