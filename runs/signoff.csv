name,figure,value
qujing-1106-base_eco,bench_busy_end_ns,175880
qujing-1106-base_eco,bench_busy_start_ns,821.736
qujing-1106-base_eco,bench_idle_end_ns,180310
qujing-1106-base_eco,bench_idle_start_ns,176310
qujing-1106-base_eco,bench_lanes,2
qujing-1106-base_eco,bench_node_cycles,38.782
qujing-1106-base_eco,cell_area_um2,10741.5
qujing-1106-base_eco,core_area_um2,49380.7
qujing-1106-base_eco,die_area_um2,51358.9
qujing-1106-base_eco,excepted_endpoints,860
qujing-1106-base_eco,exceptions,15
qujing-1106-base_eco,hold_slack_ns,0.013932
qujing-1106-base_eco,max_delays_ns,0.9
qujing-1106-base_eco,node_cost_ratio,1.07728
qujing-1106-base_eco,period_ns,0.90422
qujing-1106-base_eco,power_mw,57.7043
qujing-1106-base_eco,setup_slack_ns,0.035127
qujing-1106-base_eco,synth_cells,60927
qujing-1106-base_eco,timed_endpoints,57222
qujing-1106-base_eco,wire_length_um,494313
qujing-1106-rev2_eco,bench_busy_end_ns,175880
qujing-1106-rev2_eco,bench_busy_start_ns,821.736
qujing-1106-rev2_eco,bench_idle_end_ns,180310
qujing-1106-rev2_eco,bench_idle_start_ns,176310
qujing-1106-rev2_eco,bench_lanes,2
qujing-1106-rev2_eco,bench_node_cycles,38.782
qujing-1106-rev2_eco,cell_area_um2,10777
qujing-1106-rev2_eco,core_area_um2,47372.2
qujing-1106-rev2_eco,die_area_um2,49304.6
qujing-1106-rev2_eco,excepted_endpoints,860
qujing-1106-rev2_eco,exceptions,15
qujing-1106-rev2_eco,hold_slack_ns,0.014177
qujing-1106-rev2_eco,max_delays_ns,0.9
qujing-1106-rev2_eco,node_cost_ratio,1.07728
qujing-1106-rev2_eco,period_ns,0.90422
qujing-1106-rev2_eco,power_mw,57.935
qujing-1106-rev2_eco,setup_slack_ns,0.024965
qujing-1106-rev2_eco,synth_cells,60927
qujing-1106-rev2_eco,timed_endpoints,57222
qujing-1106-rev2_eco,wire_length_um,512166
qujing-base_eco,bench_busy_end_ns,197950
qujing-base_eco,bench_busy_start_ns,822.545
qujing-base_eco,bench_idle_end_ns,202380
qujing-base_eco,bench_idle_start_ns,198380
qujing-base_eco,bench_lanes,2
qujing-base_eco,bench_node_cycles,38.819
qujing-base_eco,cell_area_um2,10763.5
qujing-base_eco,core_area_um2,49380.7
qujing-base_eco,die_area_um2,51358.9
qujing-base_eco,excepted_endpoints,860
qujing-base_eco,exceptions,15
qujing-base_eco,hold_slack_ns,0.013368
qujing-base_eco,max_delays_ns,1
qujing-base_eco,node_cost_ratio,1.07831
qujing-base_eco,period_ns,1.01725
qujing-base_eco,power_mw,51.8696
qujing-base_eco,setup_slack_ns,0.037316
qujing-base_eco,synth_cells,56846
qujing-base_eco,timed_endpoints,57166
qujing-base_eco,wire_length_um,483884
qujing-base_eco1,bench_busy_end_ns,197950
qujing-base_eco1,bench_busy_start_ns,822.545
qujing-base_eco1,bench_idle_end_ns,202380
qujing-base_eco1,bench_idle_start_ns,198380
qujing-base_eco1,bench_lanes,2
qujing-base_eco1,bench_node_cycles,38.819
qujing-base_eco1,cell_area_um2,10812.1
qujing-base_eco1,core_area_um2,49380.7
qujing-base_eco1,die_area_um2,51358.9
qujing-base_eco1,excepted_endpoints,860
qujing-base_eco1,exceptions,15
qujing-base_eco1,hold_slack_ns,0.013924
qujing-base_eco1,max_delays_ns,1
qujing-base_eco1,node_cost_ratio,1.07831
qujing-base_eco1,period_ns,1.01725
qujing-base_eco1,power_mw,91.1073
qujing-base_eco1,setup_slack_ns,0.041862
qujing-base_eco1,synth_cells,57026
qujing-base_eco1,timed_endpoints,57134
qujing-base_eco1,wire_length_um,486554
qujing-rev2_eco,bench_busy_end_ns,197950
qujing-rev2_eco,bench_busy_start_ns,822.545
qujing-rev2_eco,bench_idle_end_ns,202380
qujing-rev2_eco,bench_idle_start_ns,198380
qujing-rev2_eco,bench_lanes,2
qujing-rev2_eco,bench_node_cycles,38.819
qujing-rev2_eco,cell_area_um2,10769.7
qujing-rev2_eco,core_area_um2,47372.2
qujing-rev2_eco,die_area_um2,49304.6
qujing-rev2_eco,excepted_endpoints,860
qujing-rev2_eco,exceptions,15
qujing-rev2_eco,hold_slack_ns,0.011664
qujing-rev2_eco,max_delays_ns,1
qujing-rev2_eco,node_cost_ratio,1.07831
qujing-rev2_eco,period_ns,1.01725
qujing-rev2_eco,power_mw,52.4762
qujing-rev2_eco,setup_slack_ns,0.035933
qujing-rev2_eco,synth_cells,56846
qujing-rev2_eco,timed_endpoints,57166
qujing-rev2_eco,wire_length_um,498825
qujing-rev2_eco1,bench_busy_end_ns,197950
qujing-rev2_eco1,bench_busy_start_ns,822.545
qujing-rev2_eco1,bench_idle_end_ns,202380
qujing-rev2_eco1,bench_idle_start_ns,198380
qujing-rev2_eco1,bench_lanes,2
qujing-rev2_eco1,bench_node_cycles,38.819
qujing-rev2_eco1,cell_area_um2,10894.2
qujing-rev2_eco1,core_area_um2,47372.2
qujing-rev2_eco1,die_area_um2,49304.6
qujing-rev2_eco1,excepted_endpoints,860
qujing-rev2_eco1,exceptions,15
qujing-rev2_eco1,hold_slack_ns,0.008974
qujing-rev2_eco1,max_delays_ns,1
qujing-rev2_eco1,node_cost_ratio,1.07831
qujing-rev2_eco1,period_ns,1.01725
qujing-rev2_eco1,power_mw,91.5089
qujing-rev2_eco1,setup_slack_ns,0.031458
qujing-rev2_eco1,synth_cells,57026
qujing-rev2_eco1,timed_endpoints,57134
qujing-rev2_eco1,wire_length_um,492596
