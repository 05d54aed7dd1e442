# times in ps, loads in fF

# the speed grade is the one setting of these constraints (specification,
# Clocks, resets and modes): GRADE=1106 is release 3.0 at 1105.92 MHz and
# GRADE=983 the standard grade at 983.04 MHz, each with its core period and a
# crossing bound of one core period
set grades {983 {1017.25 1000} 1106 {904.22 900}}
if {![info exists ::env(GRADE)] || ![dict exists $grades $::env(GRADE)]} {
  error "the environment variable GRADE must be one of: [dict keys $grades]"
}
lassign [dict get $grades $::env(GRADE)] core_period crossing_bound

# clocks
create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name reg_clk -period 16276 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is held off in the functional mode, with the scan inputs still
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata[*]}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they take twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# west edge, gram stream
set gram_in [get_ports {gram_data[*] gram_valid gram_last}]
set_input_delay {*}$core_edge -max 410 $gram_in
set_input_delay {*}$core_edge -min 0 $gram_in
set_output_delay {*}$core_edge -max 410 [get_ports gram_ready]
set_output_delay {*}$core_edge -min 0 [get_ports gram_ready]

# south edge, report stream
set rpt_in [get_ports {rpt_ready rpt_start}]
set rpt_out [get_ports {rpt_data[*] rpt_valid rpt_last rpt_done}]
set_input_delay {*}$core_edge -max 460 $rpt_in
set_input_delay {*}$core_edge -min 0 $rpt_in
set_output_delay {*}$core_edge -max 510 $rpt_out
set_output_delay {*}$core_edge -min 0 $rpt_out

# north edge, register port
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 7300 $reg_in
set_input_delay {*}$reg_edge -min 0 $reg_in
set_output_delay {*}$reg_edge -max 7300 $reg_out
set_output_delay {*}$reg_edge -min 0 $reg_out

# resets
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge 0 [get_ports rst_reg_n]
# both resets assert asynchronously and are released through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]


# clock domain crossings
# the two clocks are asynchronous; every crossing is a synchronizer or data held
# stable across a four-phase handshake, so only its wire length is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
