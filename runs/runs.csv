run,commit,variant,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
001,c14f089,-,synthesis L=2,-288,-98519,,,,8881,,001_first_synthesis.rst
002,66d7bbc,base,placement,-301.8,-1622,,,,,50.6,002_placement_timing.rst
003,684da95,base,placement,-74.8,,,,,,,002_placement_timing.rst
004,684da95,rev2,placement,16.6,0,,,,,,002_placement_timing.rst
005,30f5914,base,placement,40.4,0,,,,,,002_placement_timing.rst
006,30f5914,rev2,placement,20.4,0,,,,,,002_placement_timing.rst
007,30f5914,base,clock tree,26.7,0,20.0,,,,52.5,003_first_routed_base.rst
008,30f5914,base,global route,21.2,0,20.0,0,,,52.7,003_first_routed_base.rst
009,30f5914,base,detailed route,20.4,0,19.8,0,0,,52.7,003_first_routed_base.rst
010,30f5914,base_eco,sign-off,30.5,0,5.5,0,0,11162,52.7,003_first_routed_base.rst
012,18c19e3,base,placement,10.1,0,-4.6,,,,50.8,005_routed_outlines.rst
013,18c19e3,rev2,placement,5.5,0,-5.1,,,,52.9,005_routed_outlines.rst
014,18c19e3,base,clock tree,19.5,0,20.0,,,,52.4,005_routed_outlines.rst
015,18c19e3,rev2,clock tree,28.8,0,20.0,,,,54.6,005_routed_outlines.rst
016,18c19e3,base,global route,30.8,0,20.0,0,,,52.6,005_routed_outlines.rst
017,18c19e3,rev2,global route,23.7,0,20.0,0,,,54.8,005_routed_outlines.rst
018,18c19e3,base,detailed route,27.8,0,19.9,0,0,,52.6,005_routed_outlines.rst
019,18c19e3,rev2,detailed route,18.5,0,19.9,0,0,,54.8,005_routed_outlines.rst
020,18c19e3,base_eco,sign-off,47.3,0,14.9,0,0,11102,52.6,005_routed_outlines.rst
021,18c19e3,rev2_eco,sign-off,36.6,0,14.6,0,0,11120,54.8,005_routed_outlines.rst
022,4505f6d,base_eco,sign-off (SIGNOFF PASS),47.3,0,14.9,0,0,11102,52.6,005_routed_outlines.rst
023,4505f6d,rev2_eco,sign-off (SIGNOFF PASS),36.6,0,14.6,0,0,11120,54.8,005_routed_outlines.rst
024,59edb03,base_eco,make signoff from a clean checkout (SIGNOFF PASS),47.3,0,14.9,0,0,11102,52.6,005_routed_outlines.rst
025,59edb03,rev2_eco,make signoff from a clean checkout (SIGNOFF PASS),36.6,0,14.6,0,0,11120,54.8,005_routed_outlines.rst
026,83bad20,base_eco,make signoff from a clean checkout on a new machine (SIGNOFF PASS),47.3,0,14.9,0,0,11102,52.6,005_routed_outlines.rst
027,83bad20,rev2_eco,make signoff from a clean checkout on a new machine (SIGNOFF PASS),36.6,0,14.6,0,0,11120,54.8,005_routed_outlines.rst
028,83bad20,base_eco,release run (SIGNOFF PASS),47.3,0,14.9,0,0,11102,52.6,005_routed_outlines.rst
029,83bad20,rev2_eco,release run (SIGNOFF PASS),36.6,0,14.6,0,0,11120,54.8,005_routed_outlines.rst
030,b769081,base_eco,make signoff --record from a clean checkout (SIGNOFF PASS),41.9,0,13.9,0,0,10812,52.0,008_hold_repair.rst
031,b769081,rev2_eco,make signoff --record from a clean checkout (SIGNOFF PASS; own idle power check could not read the trace),31.5,0,9.0,0,0,10894,54.4,008_hold_repair.rst
032,9345c6f,base_eco,make signoff --release from a clean checkout (SIGNOFF PASS; own checks pass),41.9,0,13.9,0,0,10812,52.0,008_hold_repair.rst
033,9345c6f,rev2_eco,make signoff --release from a clean checkout (SIGNOFF PASS; own checks pass),31.5,0,9.0,0,0,10894,54.4,008_hold_repair.rst
034,9345c6f,base_eco,make handoff (views read as a top; pass),41.9,0,13.9,0,0,10812,52.0,006_handoff_views.rst
035,9345c6f,rev2_eco,make handoff (views read as a top; pass),31.5,0,9.0,0,0,10894,54.4,006_handoff_views.rst
036,aee881f,base,placement of the 1.0 flow (reset tree analysed),-72.7,-681.8,-5.3,,,,50.9,011_placement_estimate.rst
037,e566629,-,synthesis of release 1.1 L=2 (1.1 bench passes on 1.1 and fails on 1.0),-237.0,-16733.7,,,,8960,,009_release_1.1_bench.rst
038,56c9c9a,base_eco1,signoff --record on the release 1.1 ECO layout (SIGNOFF PASS; nets rerouted 10; no cell changed),41.9,0,13.9,0,0,10812,52.0,010_release_1.1_eco.rst
039,56c9c9a,rev2_eco1,signoff --record on the release 1.1 ECO layout (SIGNOFF PASS; nets rerouted 10; no cell changed),31.5,0,9.0,0,0,10894,54.4,010_release_1.1_eco.rst
040,5d20762,base_eco,make signoff --release from a clean checkout (release 1.0 layout rebuilt; SIGNOFF PASS; own checks pass),41.9,0,13.9,0,0,10812,52.0,010_release_1.1_eco.rst
041,5d20762,rev2_eco,make signoff --release from a clean checkout (release 1.0 layout rebuilt; SIGNOFF PASS; own checks pass),31.5,0,9.0,0,0,10894,54.4,010_release_1.1_eco.rst
042,5d20762,base_eco1,make signoff --release from a clean checkout (release 1.1 ECO; SIGNOFF PASS; nets rerouted 10; own checks pass),41.9,0,13.9,0,0,10812,52.0,010_release_1.1_eco.rst
043,5d20762,rev2_eco1,make signoff --release from a clean checkout (release 1.1 ECO; SIGNOFF PASS; nets rerouted 10; own checks pass),31.5,0,9.0,0,0,10894,54.4,010_release_1.1_eco.rst
044,5d20762,base_eco1,make handoff (1.1 views read as a top; LEF equal to 1.0's; pass),41.9,0,13.9,0,0,10812,52.0,010_release_1.1_eco.rst
045,5d20762,rev2_eco1,make handoff (1.1 views read as a top; LEF equal to 1.0's and pins to base; pass),31.5,0,9.0,0,0,10894,54.4,010_release_1.1_eco.rst
046,bab6472+,base,working-tree layout with the macro gates (gate hung after the tree; reset tree rebuilt; placed +35.5 ps; 2799 hold buffers),24.3,0,14.6,0,0,,52.0,012_release_2.0.rst
047,bab6472+,base,working-tree layout with a wider branch search for the macro gates (3400 hold buffers base; 3788 rev2; rev2 shift hold -0.6 ps in the flow; dropped),23.5,0,14.9,0,0,,52.2,012_release_2.0.rst
048,36af40f,base_eco,make -j2 signoff in a clean clone then signoff --record (release 2.0; SIGNOFF PASS; power 52.3 mW; skew 37.8 ps),34.4,0,15.1,0,0,10821,52.0,012_release_2.0.rst
049,36af40f,rev2_eco,make -j2 signoff in a clean clone then signoff --record (release 2.0; SIGNOFF PASS; power 51.9 mW; skew 84.1 ps),30.3,0,14.4,0,0,10904,54.4,012_release_2.0.rst
052,36af40f,base_eco,make handoff (2.0 views read as a top; LEF equal to 1.1's; port slacks within 5.7 ps; pass),34.4,0,15.1,0,0,10821,52.0,012_release_2.0.rst
053,36af40f,rev2_eco,make handoff (2.0 views read as a top; LEF equal to 1.1's and pins to base; within 2.9 ps; pass),30.3,0,14.4,0,0,10904,54.4,012_release_2.0.rst
050,e1efe25,base_eco,make -j2 signoff --release on the clone of runs 048 and 049 brought to e1efe25 (release 2.0; SIGNOFF PASS (release)),34.4,0,15.1,0,0,10821,52.0,012_release_2.0.rst
051,e1efe25,rev2_eco,make -j2 signoff --release on the clone of runs 048 and 049 brought to e1efe25 (release 2.0; SIGNOFF PASS (release)),30.3,0,14.4,0,0,10904,54.4,012_release_2.0.rst
054,b0c6afe,base_eco,make -j2 signoff --record in the working tree at b0c6afe (release 2.0 with the macro gates on the core clock; SIGNOFF PASS; power 51.9 mW; clock 6.91 mW; skew 50.2 ps),37.3,0,13.4,0,0,10763,51.9,013_macro_gates_core_clock.rst
055,b0c6afe,rev2_eco,make -j2 signoff --record in the working tree at b0c6afe (release 2.0 with the macro gates on the core clock; SIGNOFF PASS; power 52.5 mW; clock 7.46 mW; skew 47.5 ps),35.9,0,11.7,0,0,10770,54.1,013_macro_gates_core_clock.rst
056,b0c6afe,base_eco,make handoff (2.0 views read as a top; LEF equal to 1.1's; port slacks within 5.8 ps; pass),37.3,0,13.4,0,0,10763,51.9,013_macro_gates_core_clock.rst
057,b0c6afe,rev2_eco,make handoff (2.0 views read as a top; LEF equal to 1.1's and pins to base; within 3.1 ps; pass),35.9,0,11.7,0,0,10770,54.1,013_macro_gates_core_clock.rst
058,7f9dc61,base_eco,make -j2 signoff-base signoff-rev2 --release on the layouts of runs 054 and 055 (release 2.0; SIGNOFF PASS; 30 passed; record within 2%),37.3,0,13.4,0,0,10763,51.9,013_macro_gates_core_clock.rst
059,7f9dc61,rev2_eco,make -j2 signoff-base signoff-rev2 --release on the layouts of runs 054 and 055 (release 2.0; SIGNOFF PASS; 30 passed; record within 2%),35.9,0,11.7,0,0,10770,54.1,013_macro_gates_core_clock.rst
060,a50ff19,base,placement of the release 2.0 netlist at 904.22 ps (synthesis at GRADE=983; placement estimate with ideal clocks; 20 failing endpoints),-20.2,-184.7,,,,,,014_release_3.0.rst
061,a50ff19,rev2,placement of the release 2.0 netlist at 904.22 ps (synthesis at GRADE=983; placement estimate with ideal clocks; 9 failing endpoints),-18.2,-66.6,,,,,,014_release_3.0.rst
062,80f08aa,base_eco,synthesis at 904.22 ps and layout with the taps spread then signoff --only slack clocks electrical sdc constrained exceptions power ir goals (clock power 7.853 mW against 7.78; power 58.81 mW; IR 0.95%; 2517 hold buffers; reset tree +50.2 ps),33.4,0,11.2,,,,,014_release_3.0.rst
063,80f08aa,rev2_eco,synthesis at 904.22 ps and layout with the taps spread then signoff --only slack clocks electrical sdc constrained exceptions power ir goals (clock power 8.339 mW against 8.39; power 59.50 mW; IR 1.28%; 2453 hold buffers; reset tree +4.9 ps against +50),36.4,0,13.1,,,,,014_release_3.0.rst
064,ba01367+,base,layout with synthesis bound 500 ps behind the core reset synchronizer and clock nets at double spacing then signoff --only slack and power (WNS at placement; reset tree +63.6 ps; clock power 8.015 mW against 7.78; 2387 hold buffers),11.9,0,,,,,,014_release_3.0.rst
065,ba01367+,rev2,layout with synthesis bound 500 ps behind the core reset synchronizer and clock nets at double spacing then signoff --only slack and power (WNS at placement; reset tree +45.9 ps against +50; clock power 7.687 mW; 2380 hold buffers),-27.9,,,,,,,014_release_3.0.rst
066,fa81845,rev2,placement with synthesis bound 400 ps behind the core reset synchronizer (working tree committed as fa81845; WNS from the flow log and +15.1 ps by check-reset-tree; reset tree +87.2 ps),3.1,0,,,,,,014_release_3.0.rst
067,a2a5479+,base,e1 layout with the buffers behind the synthesis clock gates removed then signoff --only power (flow final report; clock power 8.077 mW; skew 115.3 ps; 2462 hold buffers; dropped),21.2,0,15.5,,,,,014_release_3.0.rst
068,a2a5479+,rev2,e1 layout with the buffers behind the synthesis clock gates removed then signoff --only power (flow final report; clock power 7.921 mW; 2332 hold buffers; dropped),26.4,0,14.5,,,,,014_release_3.0.rst
069,a2a5479+,base,e2 layout with BUFx2 in the tree then signoff --only power (flow final report; clock power 7.916 mW against 7.78; 2320 hold buffers; idle power 3.7%),27.3,0,15.2,,,,,014_release_3.0.rst
070,,base,e3 layout with sink clusters of 32 within 50 um alone (working tree; clock cell estimate 7.01 mW against 6.85 for e2; rev2 layout stopped; dropped),,,,,,,,014_release_3.0.rst
071,894635a,base,e4 layout with sink clusters of 32 within 50 um and BUFx2 then signoff --only power (working tree committed as 894635a; flow final report; clock power 7.632 mW; power 58.61 mW; 2568 hold buffers),28.9,0,15.0,,,,,014_release_3.0.rst
072,894635a,rev2,e4 layout with sink clusters of 32 within 50 um and BUFx2 then signoff --only power (working tree committed as 894635a; flow final report; clock power 7.708 mW; power 58.88 mW; 2478 hold buffers; utilization as routed),15.7,0,13.8,,,,55.4,014_release_3.0.rst
073,,base,e5 layout with a 50 ps clock slew aim (clock cell estimate 6.26 mW; 3292 hold buffers against 2600; dropped),16.4,0,,,,,,014_release_3.0.rst
074,,base,e6 layout of e4 with the HB delay cells freed for the tree stage's hold repair (2315 hold buffers; sign-off electrical fails on 16 slew pins at 0.49 ns against 0.32; dropped),,,,,,,,014_release_3.0.rst
075,894635a,base,first record run in a fresh clone of 894635a stopped after its layouts (base equal to run 071),28.9,0,15.0,,,,,014_release_3.0.rst
076,894635a,rev2,first record run in a fresh clone of 894635a stopped after its layouts (rev2 with the libraries' slew aim; 2716 hold buffers against 2650),25.9,0,14.1,,,,,014_release_3.0.rst
077,f7c8a81,base,record run in a fresh clone of f7c8a81; sign-off clocks fails (port register window 48.9 ps against 45.2; clock pin slew 62.8 ps against 60); stopped,28.9,0,15.0,,,,,014_release_3.0.rst
078,,base,e7 layout with the slew aim given to base too (2695 hold buffers against 2600; report assembly still late; dropped),19.0,0,13.8,,,,,014_release_3.0.rst
080,4ac40fc,base_eco,make signoff-base SIGNOFF_FLAGS=--record in the working tree at 4ac40fc (base with release 2.0's tree settings; SIGNOFF FAIL: clock power 8.159 mW against 7.78; power 59.24 mW; IR 1.61%; 2029 hold buffers),34.1,0,15.0,0,0,11260,52.9,014_release_3.0.rst
081,f7c8a81,rev2_eco,make -j2 signoff-base signoff-rev2 SIGNOFF_FLAGS=--record in a fresh clone of f7c8a81 (rev2 settings equal to 4ac40fc; SIGNOFF PASS 29 passed; clock power 7.708 mW; power 58.88 mW; IR 1.44%; 2478 hold buffers),25.5,0,13.9,0,0,11360,55.4,014_release_3.0.rst
084,4ac40fc,base_eco,make handoff (views of run 080; LEF equal to 1.1's; rpt_ready 10.06 ps lower at the top against 10 allowed; fail),34.1,0,15.0,,,,,014_release_3.0.rst
085,f7c8a81,rev2_eco,make handoff (views of run 081; LEF equal to 1.1's and pins to base; within 7.63 ps; pass),25.5,0,13.9,,,,,014_release_3.0.rst
086,4ac40fc,base_eco,signoff run signoff/qujing.toml --only timing on the layout of run 080 (the 3.0 layout at 983.04 MHz; SIGNOFF PARTIAL; 8 passed),147.2,0,15.0,,,,,014_release_3.0.rst
087,f7c8a81,rev2_eco,signoff run signoff/qujing_rev2.toml --only timing on the layout of run 081 (the 3.0 layout at 983.04 MHz; SIGNOFF PARTIAL; 8 passed),138.5,0,13.9,,,,,014_release_3.0.rst
088,19d2588,base,placement with detailed placement before the placement repair and no repair on the legal placement (working tree; flow's placed WNS at SS),-115.4,,,,,,,014_release_3.0.rst
089,19d2588,base,placement (working tree; flow's placed WNS at SS; make check-reset-tree +53.8 ps and +174.0 ps behind the synchronizer),51.6,0,,,,,51.1,014_release_3.0.rst
090,19d2588,rev2,placement (working tree; make check-reset-tree +32.0 ps and +309.9 ps behind the synchronizer),29.5,0,,,,,53.3,014_release_3.0.rst
091,4a414d7,base_eco,layout in the working tree with one tree setting for both outlines (clock cell estimate at TT 7.19 mW; signoff run --only power: clock_power_mw 7.510 and power_mw 58.05),,,,,,,,014_release_3.0.rst
092,20ff12e,base_eco,layout in the working tree (flow's final report; 2839 hold buffers; equal to run 091),25.0,0,13.3,,,,52.1,014_release_3.0.rst
093,20ff12e,rev2_eco,layout in the working tree (flow's final report; 2363 hold buffers),22.8,0,13.4,,,,54.2,014_release_3.0.rst
094,20ff12e,base_eco,make -j2 signoff SIGNOFF_FLAGS=--record in a fresh clone of 20ff12e (SIGNOFF PASS 28 passed; power 58.05 mW; clock power 7.510 mW; IR 1.36%; 2839 hold buffers; own checks fail on hold buffers and coupling),31.5,0,13.3,0,0,10855,52.1,014_release_3.0.rst
095,20ff12e,rev2_eco,make -j2 signoff SIGNOFF_FLAGS=--record in a fresh clone of 20ff12e (SIGNOFF PASS 28 passed; power 57.69 mW; clock power 7.313 mW; IR 0.97%; 2363 hold buffers; its own checks pass),32.7,0,11.7,0,0,10805,54.2,014_release_3.0.rst
096,20ff12e,base,probe: global route of run 094's tree without repair and hold repair trials taken back one by one (hold WNS at SS before repair; 582 endpoints within 16 ps; 1783 buffers at margin 16 and 1707 at 8),18.4,0,-25.1,,,,,014_release_3.0.rst
097,20ff12e,base,attempt: tree stage with CTS_MACRO_LEAD_SLOW_MAX=80 and global route with a repair trial (1917 hold buffers at the tree stage and 1065 at global route; not committed),19.7,0,16.0,,,,,014_release_3.0.rst
098,20ff12e,base_eco,make handoff on the layout of run 094 (LEF equal to 1.1's; port slacks of the top within 4.65 ps of the block's; pass),31.5,0,13.3,,,,,014_release_3.0.rst
099,20ff12e,rev2_eco,make handoff on the layout of run 095 (LEF equal to 1.1's and pins to base; within 5.45 ps; pass),32.7,0,11.7,,,,,014_release_3.0.rst
100,20ff12e,base_eco,make signoff-983 on the layout of run 094 (the 3.0 layout at 983.04 MHz; SIGNOFF PARTIAL; 8 timing checks passed),144.5,0,13.3,,,,,014_release_3.0.rst
101,20ff12e,rev2_eco,make signoff-983 on the layout of run 095 (the 3.0 layout at 983.04 MHz; SIGNOFF PARTIAL; 8 timing checks passed),145.7,0,11.7,,,,,014_release_3.0.rst
102,a7cd78d,base_eco,make -j2 signoff SIGNOFF_FLAGS=--release in a fresh clone of a7cd78d beside the lock (SIGNOFF PASS 30 passed with lock and record; figures equal to run 094; own checks fail on hold buffers and coupling in base and pass otherwise),31.5,0,13.3,0,0,10855,52.1,014_release_3.0.rst
103,a7cd78d,rev2_eco,make -j2 signoff SIGNOFF_FLAGS=--release in a fresh clone of a7cd78d beside the lock (SIGNOFF PASS 30 passed with lock and record; figures equal to run 095; its own checks pass),32.7,0,11.7,0,0,10805,54.2,014_release_3.0.rst
104,405fa7c,base_eco,make -j2 signoff SIGNOFF_FLAGS=--record in a fresh clone of 405fa7c (stopped after base's sign-off failed clocks: slew at TT 73.2 ps against 60 ps on 28 register clock pins behind one BUFx2; every other finished check passed),,,,,,,,015_release_3.1.rst
105,405fa7c,rev2_eco,the same run of 405fa7c (stopped before rev2's sign-off ended; every finished check passed),,,,,,,,015_release_3.1.rst
106,bc3126e,base_eco,make -j2 signoff SIGNOFF_FLAGS=--record in the clone of run 104 updated to bc3126e (ECO and sign-off redone; SIGNOFF PASS 29 passed; every own check passes),35.1,0,13.9,0,0,10742,51.9,015_release_3.1.rst
107,bc3126e,rev2_eco,the same run (SIGNOFF PASS 29 passed; every own check passes),25.0,0,14.2,0,0,10777,54.1,015_release_3.1.rst
108,bc3126e,base_eco,make handoff on the layout of run 106 (LEF equal to 1.1's; port slacks of the top within 8.52 ps of the block's; pass),35.1,0,13.9,,,,,015_release_3.1.rst
109,bc3126e,rev2_eco,make handoff on the layout of run 107 (LEF equal to 1.1's and pins to base; within 3.26 ps; pass),25.0,0,14.2,,,,,015_release_3.1.rst
110,bc3126e,base_eco,make signoff-983 on the layout of run 106 (the 3.1 layout at 983.04 MHz; SIGNOFF PARTIAL; 8 timing checks passed),148.2,0,13.9,,,,,015_release_3.1.rst
111,bc3126e,rev2_eco,make signoff-983 on the layout of run 107 (the 3.1 layout at 983.04 MHz; SIGNOFF PARTIAL; 8 timing checks passed),138.0,0,14.2,,,,,015_release_3.1.rst
112,e2820fd,-,.ci/run in a fresh clone of e2820fd (empty HOME; bare environment; 10 of 10 steps passed in 999 s; check-lanes 47 of 48 runs pass with the listed miss LANES=4 +test=random +seed=11; check-vectors passes at two reg_clk phases; mutants 28 of 30 and 19 of 20),,,,,,,,016_lanes_and_pivots.rst
113,e2820fd,-,make sim-bench with SIM_LANES on the RTL: 1060 runs of further seeds (test=random at 2 lanes: 10 of 340 fail; random stalls and starts at 2 to 6 lanes: 3 of 720 fail; every failure on gram_ready at edge 3),,,,,,,,016_lanes_and_pivots.rst
114,e2820fd,-,each fault of record 016 applied as its patch: check-lanes at 6 lanes 0 of 12 runs pass; check-vectors fails all 5 words of pivots,,,,,,,,016_lanes_and_pivots.rst
115,69a1b2e,-,.ci/run in a fresh clone of 69a1b2e (empty HOME; bare environment; 10 of 10 steps passed in 1188 s; check-lanes 48 of 48 runs pass with nothing listed; check-vectors passes at two reg_clk phases; mutants 28 of 30 and 19 of 20),,,,,,,,017_bench_gram_ready.rst
116,69a1b2e,-,make sim-bench with SIM_LANES on the RTL: the 1060 runs of run 113 again (test=random at 2 lanes: 340 of 340 pass; random stalls and starts at 2 to 6 lanes: 720 of 720 pass),,,,,,,,017_bench_gram_ready.rst
