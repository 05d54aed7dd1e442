# times in ps, loads in fF

# clocks, both slowed to the tester's rate on their own ports
create_clock -name core_clk -period 10000 [get_ports clk_core]
create_clock -name reg_clk -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: every flop loads its scan input and the resets come straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they take twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# scan chains: chain 0 holds the reg_clk flops, every other chain core_clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4500 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4500 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_edge -max 4500 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max 4500 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[0]}]

# core_clk ports
set core_in [get_ports {gram_data[*] gram_valid gram_last rpt_ready rpt_start rst_core_n}]
set core_out [get_ports {gram_ready rpt_data[*] rpt_valid rpt_last rpt_done}]
set_input_delay {*}$core_edge -max 4500 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4500 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# reg_clk ports
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 4500 $reg_in
set_input_delay {*}$reg_edge -min 0 $reg_in
set_output_delay {*}$reg_edge -max 4500 $reg_out
set_output_delay {*}$reg_edge -min 0 $reg_out

# clock domain crossings
# the two clocks are asynchronous; every crossing is a synchronizer or data held
# stable across a four-phase handshake, so only its wire length is bounded, by
# one core period of the faster grade (func.sdc), which serves both grades
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
