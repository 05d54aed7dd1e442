Release 3.0: timing and power closure at 1105.92 MHz
====================================================

Release 3.0 is the faster speed grade of the same RTL, with the core clock
at 1105.92 MHz (904.22 ps) in place of 983.04 MHz (1017.25 ps).
``GRADE=1106`` sets the period in the functional constraints and in every
stage from synthesis on (commit a50ff19). The review of its plan scaled
the release 2.0 sign-off reports to the new period and expected 787
failing setup endpoints in base and 834 in rev2, a static IR drop over 2%
in rev2 and a clock power limit with no margin (design review, rows T1,
T9 and T10). This record gives runs 060 to 074, which closed setup, the
reset tree, the IR drop, clock power and hold, the first record runs (075
to 087), the placement and tree changes that brought base to sign-off
(088 to 093), the record and release runs of release 3.0 (094 onwards)
and the attempts on base's hold buffers. Figures on macro paths, power and
IR drop rest on typical-only macro views and are estimates.

First placement at 904.22 ps
----------------------------

The release 2.0 netlist (synthesis at 1017.25 ps, 56,862 cells) was placed
at 904.22 ps with commit a50ff19, synthesized at ``GRADE=983`` and placed
at ``GRADE=1106`` (runs 060 and 061). ``scripts/timing_classes.tcl`` sorts
the failing setup endpoints at SS by the class of their endpoint, on the
placement estimate with ideal clocks. No timing repair runs at placement.

.. list-table:: Failing setup endpoints at SS after placement of the 2.0 netlist (count, worst slack)
   :header-rows: 1

   * - class
     - base (run 060)
     - rev2 (run 061)
   * - projection lanes
     - 16, -20.2 ps
     - 7, -18.2 ps
   * - factor unit
     - 4, -10.9 ps
     - 0
   * - macro inputs
     - 0
     - 0
   * - macro outputs
     - 0
     - 0
   * - ports
     - 0
     - 0
   * - crossings
     - 0
     - 0
   * - gate enables
     - 0
     - 0
   * - other
     - 0
     - 2, -11.4 ps
   * - all (TNS)
     - 20 (-184.7 ps)
     - 9 (-66.6 ps)

The worst base path runs through a lane multiplier (``g_lane[1]``,
``v_im`` to ``re_low``), and the worst in the factor unit a correction
product (``correction_k1_low`` to ``correction_raw_re``). Rev2's two
others run from the core reset synchronizer to
``gram_ingest.overflow_event`` through the synchronous reset fan-out.
Nothing failed on the macro pins, the ports, the crossings or the gate
enables. The specification's Timing budget derives the stage again at
904.22 ps from the same items as at 1017.25 ps, and leaves about 105 ps
less for logic and wire.

Synthesis at 904.22 ps
----------------------

Synthesis at 904.22 ps with the RVT and LVT libraries, as in release 2.0,
gave 61,043 cells and an area of 23,790 um2, and its estimate of the
layout met the clock with 17 ps to spare. No SLVT cell was used. Sizing
was left to synthesis and to the flow's repair. Runs 062 and 063 laid out
this netlist with the tap buffers spread (commit 80f08aa, see Static IR
drop) and ran ``signoff run --only
slack,clocks,electrical,sdc,constrained,exceptions,power,ir,goals`` with
the 1106 configurations. After placement the failing endpoints fell to
six in each outline::

   -24.4  projection lanes   u_projection_array.lane_position[0][3]$_DFF_P_/QN -> u_projection_array.g_lane[0].u_lane.x_im[16]$_DFF_P_/D
   -11.2  macro input        u_cholesky_update.push_valid$_SDFF_PP0_/QN -> u_search_control.g_stack[3].u_stack.u_macro/addr_in[4]

.. list-table:: Setup at SS before and after synthesis at 904.22 ps
   :header-rows: 1

   * - figure
     - base, 2.0 netlist (060)
     - base (062)
     - rev2, 2.0 netlist (061)
     - rev2 (063)
   * - placed WNS, failing endpoints
     - -20.2 ps, 20
     - -24.4 ps, 6
     - -18.2 ps, 9
     - -11.2 ps, 6
   * - worst placed path
     - lane multiplier, ``g_lane[1]`` ``v_im`` to ``re_low``
     - lane position to ``g_lane[0]`` ``x_im``
     - projection lanes
     - ``push_valid`` to stack 3 ``addr_in``
   * - flow's final report, setup and hold at FF
     - not routed
     - +27.5 ps, +10.0 ps
     - not routed
     - +24.6 ps, +14.8 ps
   * - sign-off setup at SS
     - not run
     - +33.4 ps
     - not run
     - +36.4 ps
   * - sign-off hold
     - not run
     - +11.2 ps
     - not run
     - +13.1 ps
   * - worst ``rpt_ready`` path at sign-off
     - not run
     - +43.1 ps (``queue_read[1]``)
     - not run
     - +37.9 ps (``queue_count[2]``)

.. list-table:: Sign-off figures of runs 062 and 063
   :header-rows: 1

   * - figure
     - base
     - rev2
     - limit
   * - ``power_mw``
     - 58.81 mW
     - 59.50 mW
     -
   * - ``clock_power_mw``
     - 7.853 mW (fail)
     - 8.339 mW
     - 7.78 and 8.39 mW
   * - static IR drop, VDD and VSS
     - 0.95%, 0.91%
     - 1.09%, 1.28%
     - 2%
   * - clock skew
     - 60.8 ps
     - 58.4 ps
     -
   * - port skew
     - 31.0 ps
     - 35.6 ps
     - 45.2 ps
   * - clock latency
     - 332 ps
     - 306 ps
     -

Among the last lines of base's sign-off log are these::

   FAIL  goals        1 of 4 items passed, 0 s
           fail clock_power_mw: 7.853 (at most 7.78)
   figures: power_mw=58.807 period_ns=0.90422 setup_slack_ns=0.033392 hold_slack_ns=0.011243 timed_endpoints=57166 exceptions=15 excepted_endpoints=860 max_delays_ns=0.9

The goals check also reported ``node_cost_ratio`` and ``die_area_um2`` as
errors in both outlines, because this partial run measures neither.

No threshold-voltage change, no RTL change and no pipeline register was
made. Placed WNS stayed within the -45.2 ps that ``make check-reset-tree``
allows at this grade before the tree was built, in both outlines in runs
060 to 066 (-27.9 ps at worst, run 065), and the repair after the tree
closed it, with +33.4 and +36.4 ps at sign-off. ``rpt_ready``, which the
review expected at -70.3 and -29.7 ps, reads +43.1 and +37.9 ps, and the
synthesis clock gate enables pass in the slack check. The SLVT cells, the
factor unit's pipeline registers and the ``rpt_ready`` change of the
review (design review, rows T1, T3, T5, T6 and T11) were therefore not
needed, and the node update stays 21 cycles.

Reset tree behind the core synchronizer
---------------------------------------

``make check-reset-tree`` holds every path behind the core reset
synchronizer (``u_core_reset.u_bypass``) to +50 ps at placement. In run
063 rev2 read +4.9 ps, at ``matrices_written[4]``, after an eight-level
reset tree and cones that the repair had rebuffered. Base passed at
+50.2 ps. Synthesis does not see the tree, which layout builds
from the synchronizer beside its pin and which reached 430 ps at SS, and
it had merged the reset into deep logic cones. The fix is a maximum delay
through the synchronizer's bypass output in synthesis
(``tools/synth.tcl``). A period of 904 ps less the 430 ps of the tree and
the +50 ps target leaves about 424 ps. A bound of 500 ps proved too
loose, and 400 ps was kept.

.. list-table:: Placement behind the core reset synchronizer (SS, placement parasitics)
   :header-rows: 1

   * - run
     - bound in synthesis
     - base, placed WNS
     - base, reset paths
     - rev2, placed WNS
     - rev2, reset paths
   * - 062, 063
     - none
     - -24.4 ps
     - +50.2 ps
     - -11.2 ps
     - +4.9 ps (fail)
   * - 064, 065
     - 500 ps
     - +11.9 ps
     - +63.6 ps
     - -27.9 ps
     - +45.9 ps (fail)
   * - 066
     - 400 ps
     - not placed
     - not placed
     - +3.1 ps
     - +87.2 ps

In run 065 rev2's two failing endpoints were macro inputs (the search
control's state to stack 3 ``ce_in``), and its reset tree still had eight
levels of slew buffers and 430 ps. In run 066 the flow's log reads
+3.1 ps placed WNS for rev2 and ``make check-reset-tree`` +15.1 ps on its
own timing of the same placement. The 400 ps bound was committed as
fa81845 (design review, row T13).

Static IR drop
--------------

In release 2.0 the worst drop lay at the macro tap buffers (1.52% in
base and 1.94% in rev2 at 983.04 MHz). Commit c55ae35 had put the 16 tap
buffers beside the trunk drivers at the clock entry, where they switch
every cycle and drive the long wires to the macro gates, and they drew
about 55% of the current within 5 um of the worst point. At 9/8 of the
current rev2 would have read 2.19% (design review, row T9). Commit 80f08aa
places each tap a quarter of the way from its trunk driver towards its
own gate (``CTS_MACRO_TAP_FRACTION``).

.. list-table:: Static IR drop, workload at TT (sign-off ``ir``)
   :header-rows: 1

   * - build
     - base, VDD and VSS
     - rev2, VDD and VSS
   * - release 2.0 at 983.04 MHz (runs 054 and 055)
     - 1.52%, 1.40%
     - 1.64%, 1.94%
   * - taps spread, runs 062 and 063
     - 0.95%, 0.91%
     - 1.09%, 1.28%

Runs 064 and 065 read 1.04% and 1.13% on the two rails of one outline,
and which outline it was is not recorded.

Clock power
-----------

The clock power limits are release 2.0's figures times 9/8 exactly
(6.912 and 7.456 mW become 7.78 and 8.39 mW), so the 3.0 tree may spend no
more energy a cycle than 2.0's. Base failed in both of the first two
builds.

.. list-table:: ``clock_power_mw`` of the first builds
   :header-rows: 1

   * - build
     - base (limit 7.78 mW)
     - rev2 (limit 8.39 mW)
   * - runs 062 and 063
     - 7.853 mW (fail)
     - 8.339 mW
   * - runs 064 and 065, clock nets at double spacing
     - 8.015 mW (fail)
     - 7.687 mW

Rev2 moved by 0.65 mW between the two builds, which is the build-to-build
spread that the review feared. Runs 064 and 065 put every clock net below
the root at double spacing (3,932 nets in base and 3,825 in rev2), which
lowered base's clock wire capacitance from 3.366 to 3.247 pF (-3.5%), but
their new tree still came out higher in base.

.. list-table:: Base clock power by cell, sign-off, release 2.0 (run 054) against run 062
   :header-rows: 1

   * - cells
     - 2.0, count
     - 2.0, mW
     - 3.0, count
     - 3.0, mW
   * - BUFx12f
     - 300
     - 4.074
     - 324
     - 4.655
   * - BUFx4f
     - 1,868
     - 1.760
     - 1,858
     - 1.777
   * - ICGx1 (synthesis gates)
     - 1,572
     - 0.618
     - 1,572
     - 0.694
   * - BUFx8
     - 102
     - 0.213
     - 80
     - 0.472
   * - taps and macro clock buffers
     -
     - 0.226
     - 32
     - 0.227
   * - ``clock_power_mw``, all clock cells
     -
     - 6.912
     -
     - 7.853

.. list-table:: Base clock power by position in the tree, sign-off, run 064
   :header-rows: 1

   * - cells
     - count
     - mW
   * - leaf BUFx12f
     - 225
     - 3.51
   * - leaf BUFx4f
     - 308
     - 1.76
   * - upper BUFx12f
     - 98
     - 1.12
   * - ICGx1 (synthesis gates)
     - 1,572
     - 0.70
   * - BUFx4f behind the synthesis gates
     - 1,613
     - 0.35
   * - taps and macro clock buffers
     -
     - 0.24

The leaf buffers take 5.27 of base's 8.015 mW. The synthesis gates draw
what they did in 2.0 at 9/8, and the growth is in the BUFx12f and BUFx8
cells. A clock cell estimate on the flow's SPEF and placement showed that
1,571 of the 1,572 synthesis gates drive a single tree buffer, 1,554 of
them a BUFx4f, which then drives five flops behind 366 gates and six
behind 1,189. Six attempts were laid out, all from the
synthesis with the 400 ps reset bound.

.. list-table:: Clock tree attempts, base unless stated
   :header-rows: 1

   * - run
     - change
     - result
     - taken
   * - 067, 068 (e1)
     - buffers behind the 1,571 synthesis gates removed, flops on the gate
       output
     - tree-stage estimate 7.559 mW (run 064: 7.914), sign-off 8.077 mW
       in base and 7.921 mW in rev2, base skew 115.3 ps (latency 253.8 to
       416.9 ps) against 54.1 ps in 2.0, hold buffers 2,462 and 2,332
     - dropped
   * - 069 (e2)
     - BUFx2 allowed in the tree
     - tree-stage estimate 7.664 mW, sign-off 7.916 mW (fail), hold
       buffers 2,320
     - into e4
   * - 070 (e3)
     - sink clusters of 32 within 50 um (were 24 within 40) alone
     - clock cell estimate 7.01 mW against e2's 6.85 mW, rev2 layout
       stopped
     - dropped
   * - 071, 072 (e4)
     - clusters of 32 within 50 um and BUFx2
     - sign-off 7.632 mW in base and 7.708 mW in rev2, hold buffers 2,568
       and 2,478
     - commit 894635a
   * - 073 (e5)
     - clock slew aimed at 50 ps
     - lowest clock cell estimate (6.26 mW), but 3,292 hold buffers
       against 2,600 and setup +16.4 ps
     - dropped
   * - 074 (e6)
     - e4 with the HB delay cells freed for the tree stage's hold repair
     - 2,315 hold buffers, but 16 slew violations at sign-off
     - dropped

Removing the buffers behind the synthesis gates (e1) gained little,
because those buffers toggle only when their gate is open. About 0.1 mW
came off, while the tree around them came out with more BUFx12f cells and
twice the skew. Its tree-stage estimate had promised 0.36 mW less than
run 064, and sign-off read 0.06 mW more. BUFx2 (e2) drives the few flops
behind each synthesis gate with a smaller cell but alone left base at
7.916 mW. Its layout passed the own checks that were run: idle power 3.7%
(0.823 of 22.150 mW, windows at 88,888 and 176,888 ns), ``make
check-macro-clocks``, ``make check-scan`` (22 chains, 6,011 bits) and
``make check-reset-x``. Larger clusters alone (e3) read higher than e2
on the clock cell estimate, and the 50 ps slew aim (e5) took the hold
buffers far over their bound. e6 tried to win back hold buffers on top of
e4, and sign-off's electrical check failed on a stack gate's scan
enable::

   fail slew/func/SS: 16 pins over; worst u_search_control.g_stack[1].u_stack.u_clock_gate.u_cell/SE 0.4917 ns (at most 0.32), rebuffer2757/Y 0.4851 ns (at most 0.32)

Commit 894635a keeps e4, clusters of 32 within 50 um with BUFx2 in the
tree's cells, and the double spacing on clock nets.

.. list-table:: Clock power before and after commit 894635a (sign-off)
   :header-rows: 1

   * - figure
     - base, run 062
     - base, run 071
     - rev2, run 063
     - rev2, run 072
   * - ``clock_power_mw``
     - 7.853 mW
     - 7.632 mW
     - 8.339 mW
     - 7.708 mW
   * - ``power_mw``
     - 58.81 mW
     - 58.61 mW
     - 59.50 mW
     - 58.88 mW
   * - flow's final report, setup and hold at FF
     - +27.5 ps, +10.0 ps
     - +28.9 ps, +15.0 ps
     - +24.6 ps, +14.8 ps
     - +15.7 ps, +13.8 ps

Rev2's routed utilization in run 072 is 55.4% against the 56% limit.

Hold repair
-----------

``make report-hold-buffers`` holds the hold buffers at 1105.92 MHz to
2,600 in base and 2,650 in rev2, release 2.0's 2,060 and 2,113 plus about
a quarter (commit a2a5479). No SLVT cell is used, and the 16 ps repair
margin was measured on layouts of the same cells (design review, row T7).

.. list-table:: Hold buffers by the pin they serve (``make report-hold-buffers``)
   :header-rows: 1

   * - class
     - base 2.0
     - base 062
     - base 071
     - rev2 2.0
     - rev2 063
     - rev2 072
   * - scan input of a flop
     - 365
     - 313
     - 372
     - 243
     - 247
     - 378
   * - data or reset pin of a flop
     - 1,349
     - 1,791
     - 1,671
     - 1,213
     - 1,596
     - 1,243
   * - macro input
     - 34
     - 41
     - 189
     - 281
     - 158
     - 269
   * - output port
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other logic
     - 312
     - 372
     - 336
     - 376
     - 452
     - 588
   * - total (bound 2,600 and 2,650)
     - 2,060
     - 2,517
     - 2,568
     - 2,113
     - 2,453
     - 2,478

.. list-table:: Hold buffers of the other runs (totals only)
   :header-rows: 1

   * - run
     - base
     - rev2
   * - 064, 065 (t2)
     - 2,387
     - 2,380
   * - 067, 068 (e1)
     - 2,462
     - 2,332
   * - 069 (e2)
     - 2,320
     - not laid out
   * - 073 (e5)
     - 3,292
     - not laid out
   * - 074 (e6)
     - 2,315
     - not laid out

The new netlist took most of its extra buffers on the data pins of flops.
The e4 tree moved buffers onto the macro inputs in both outlines (41 to
189 in base, 158 to 269 in rev2). Rev2's macro inputs, the class that
took 281 buffers in 2.0, stay below that in runs 063 and 072, the two
rev2 runs split by class. In runs 071 and 072 base is 32 buffers under
its bound and rev2 172.

Record runs
-----------

The first record run, ``make -j2 signoff-base signoff-rev2
SIGNOFF_FLAGS=--record`` in a fresh clone of 894635a (runs 075 and 076),
was stopped once its layouts were built. Base equalled run 071, but rev2
took 2,716 hold buffers against its bound of 2,650. The only difference to
run 072 was that e4 had given the tree builder its slew aim of 37.5 ps as
``-max_slew``, the value it otherwise takes from the libraries. With the
aim given, rev2's tree came out 35 ps shorter:

.. list-table:: Rev2 tree stage, release 3.0 settings
   :header-rows: 1

   * - slew aim
     - latency at SS
     - tree skew
     - hold buffers
   * - from the libraries (run 076)
     - 339.5 to 357.8 ps
     - 18.3 ps
     - 2,716
   * - given, 37.5 ps (run 072)
     - 304.3 to 320.7 ps
     - 16.4 ps
     - 2,478

Commit f7c8a81 gives rev2 the aim, and the record run was made again in a
fresh clone of that commit. Rev2 signed off (run 081). Base's sign-off
failed the ``clocks`` check (run 077)::

    fail port_skew/func/SS/core_clk: 0.048887 ns (at most 0.045211), u_report_assembly.rpt_data[54]$_DFFE_PP_/CLK at 0.3645, mean 0.3156; 67 of 206 port registers over
    fail slew/func/TT: 62.774 ps (at most 60), start_q$_DFF_P_/CLK; 1 of 12829 pins over

With the release 3.0 tree settings, base's report assembly and report
sequencer were clocked late: 894 registers arrived later than 370 ps at
SS, against none in release 2.0's settings. The port registers of the
report stream sit in that branch. Given the slew aim as well (run 078),
base still had 885 late registers and took 2,695 hold buffers. Commit
4ac40fc therefore keeps the release 3.0 tree settings for rev2 alone and
gives base release 2.0's (clusters of 24 within 40 um, no BUFx2, the
libraries' slew aim), with which base had met the port window in run 062
and missed the clock power goal by 1 to 3%.

Sign-off at 4ac40fc
-------------------

Base's record run is ``make signoff-base SIGNOFF_FLAGS=--record`` in the
working tree at 4ac40fc (run 080). Rev2's is the record run in the fresh
clone of f7c8a81 (run 081), whose rev2 flow settings equal 4ac40fc's.
Both wrote ``runs/signoff.csv``.

.. list-table:: Sign-off at 4ac40fc against release 2.0 (runs 054 and 055)
   :header-rows: 1

   * - figure
     - base 2.0
     - base 3.0
     - rev2 2.0
     - rev2 3.0
   * - verdict
     - PASS
     - FAIL on ``goals`` (clock power), 28 passed
     - PASS
     - PASS, 29 passed
   * - setup at SS
     - +37.3 ps
     - +34.1 ps
     - +35.9 ps
     - +25.5 ps
   * - hold at FF
     - +13.4 ps
     - +15.0 ps
     - +11.7 ps
     - +13.9 ps
   * - power (goal 62 mW; 2.0: 60 mW)
     - 51.87 mW
     - 59.24 mW
     - 52.48 mW
     - 58.88 mW
   * - clock power (7.78 and 8.39 mW)
     - 6.912 mW
     - 8.159 mW
     - 7.456 mW
     - 7.708 mW
   * - static IR drop, worst rail
     - 1.52%
     - 1.61%
     - 1.94%
     - 1.44%
   * - clock skew, sign-off
     - 50.2 ps
     - 51.6 ps
     - 47.5 ps
     - 63.0 ps
   * - port register window (45.2 ps)
     - 21.3 ps
     - 33.0 ps
     - 15.3 ps
     - 44.9 ps
   * - hold buffers (2,600 and 2,650)
     - 2,060
     - 2,029
     - 2,113
     - 2,478
   * - mutants, all benches
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - same RTL
     - same RTL

Power and IR drop rest on typical-only macro views and are estimates. At
1105.92 MHz the limits add 37.6 mW for the macros, 9/8 of the 2.0 figure.
Base's rails read 1.44% and 1.61%, rev2's 1.44% and 1.19%. With release
2.0's tree settings, base's taps spread and every clock net spaced, base's
IR drop is higher than in run 062 (0.95%), whose tree differed.

Timed at 983.04 MHz with the standard configurations (``signoff run
--only timing``, as ``make signoff-983`` runs it), the 3.0 layouts give
setup +147.2 ps in base and +138.5 ps in rev2 and hold +15.0 and +13.9 ps,
with all 8 timing checks passed (runs 086 and 087).

The hand-off views of both layouts were built and read as a top level
would (``make handoff``, runs 084 and 085). Rev2 passed. Base's abstract
equals the 1.1 LEF and its views read clean, but ``rpt_ready`` has 10.06
ps less setup slack at SS through the views than in the block, over the
10 ps the check allows, on the pessimistic side.

Base's placement misses the placed-setup target of -45.2 ps, which CI's
``make check-reset-tree`` holds. One path in the search control reads
-421.6 ps at SS::

     3   43.3  695.3  241.9  492.3 ^ _065893_/Y (INVx1_ASAP7_75t_R)
     2   40.6  657.3  428.3  920.6 ^ _077608_/Y (OR3x1_ASAP7_75t_R)
                            1253.4   data arrival time
                            -421.6   slack (VIOLATED)

The inverter and the OR gate stand 150 um apart and drive 43 and 41 fF at
695 ps of slew. After global placement they stood 20 um apart, at (182,
163) and (180, 183) um, beside the north edge of the core. The repair
after global placement found no violation there, and detailed placement
then moved them 66 and 65 um to legal sites, so the core's north edge near
x = 180 um is too full for its cells at that stage. Repair after the
clock tree closes the path. The same
netlist placed in rev2 has no such path. A path behind the core reset
synchronizer reads -31.9 ps against the +50 ps target.

Base placement
--------------

The miss of base's placed setup (Sign-off at 4ac40fc above) came from the
order of the placement steps. The global placer leaves cells in the
channels between the pin edges of facing macros, where there are no rows:
496 cells in base stood 15 um or more from a row. It kept them out of
neither hard nor soft placement blockages nor the macro halos, which were
each tried. The repair after global placement sized their drivers for the
short wires they had there, and detailed placement then moved some of them
up to 69 um to legal sites. Commit 19d2588 legalizes the cells at the
start of the step after global placement (``flow/global_placed.tcl``), so
that its repair sees legal positions, and repairs setup once more after
detailed placement (``flow/placed.tcl``) with a margin of 10 ps
(``PLACE_SETUP_MARGIN``), the margin of the later stages, which the flow
does not pass to this stage.

.. list-table:: Placed setup at SS, placement parasitics and ideal clocks
   :header-rows: 1

   * - run
     - change
     - base, flow's report
     - base, ``make check-reset-tree``
     - rev2, ``make check-reset-tree``
   * - 080
     - none (commit 4ac40fc)
     - -421.6 ps
     - -421.6 ps, -31.9 ps behind the synchronizer
     - not run on this build
   * - 088
     - legalized before the repair
     - -115.4 ps
     - not run
     - not run
   * - 089, 090
     - and repaired on the legal placement (commit 19d2588)
     - +51.6 ps
     - +53.8 ps, +174.0 ps behind the synchronizer
     - +32.0 ps, +309.9 ps behind the synchronizer

Placed utilization is 51.1% in base and 53.3% in rev2 (its own outline).

One tree for both outlines
--------------------------

Commit 4a414d7 gives base rev2's tree settings: clusters of 32 sinks
within 50 um, ``BUFx2`` among the tree's cells and the slew aim of 37.5 ps
given to the builder. With these settings the builder had clocked base's
report assembly about 50 ps late (runs 077 and 078). It had used ``BUFx2``
as delay cells on that branch, where its own delay model read about 50 ps
less than the timer. Two steps at the start of ``flow/cts_done.tcl`` now
follow the builder:

- every tree ``BUFx2`` that is not directly behind a synthesis clock gate
  becomes a ``BUFx4f`` (118 in base, 88 in rev2);
- ``repair_clock_tree`` evens out the tree on its own skew before the port
  budgets are taken. It kept its first round in base and took back its
  first round in rev2.

At the tree stage base's port registers then lay within -15.3 and +14.5
ps of the mean arrival (up to +32.9 ps before), with no register moved,
and the clock cell estimate at TT fell from 7.76 mW (release 2.0's
settings) to 7.19 mW (run 091).

In rev2 the builder hung the report assembly's and the report sequencer's
root gates two buffers below the root, and their registers came 44.2 and
55.4 ps after the mean of the core clock. Commit 20ff12e tags each root
gate before the tree is built (``flow/cts_prepare.tcl``), and a root gate
whose registers come more than 10 ps late (``CTS_ROOT_GATE_LIMIT``) is
moved up to the input of its driving buffer while that brings them nearer.
Rev2's two gates now stand at +8.6 and -13.2 ps, and one port register,
not 75, is moved up its branch. Base's gates lie within 5 ps and do not
move, so base's layout at 20ff12e equals that of 4a414d7.

Hold buffers at 20ff12e
-----------------------

With one tree for both outlines, base took 2,839 hold buffers against its
bound of 2,600 (run 094), and rev2 2,363 against 2,650 (run 095). The
repair after the tree inserted 997 in base, the repair at global route
1,784 and the ECO 54. In rev2 the repair at global route inserted 1,001.

A global route of run 094's base tree without the repair (run 096, a probe
on core 14 at one thread) gives the endpoints that the repair at global
route takes on. Setup then read +18.4 ps at SS, over the 10 ps margin, so
that repair did not need to change cells for setup. Of the 582 endpoints
within the 16 ps hold margin, 460 are a macro's read data to its read
register, at SS: 261 in the search control's stacks (106 of them below 0,
worst -25.1 ps on stack 3), 192 in the factor unit's gain tables and 7 in
the Gram banks. The macro views are typical only, so a macro's
clock-to-output is the same at SS as at TT, while the lead of its clock
over its registers grows with the slow cells of the registers' deeper
tree. The lead of each macro clock over its read registers at SS was:

.. list-table:: Macro clock lead over the read registers at SS, base, run 094's tree
   :header-rows: 1

   * - macros
     - gate hung (placement wires)
     - end of the tree stage (placement wires)
     - global route (run 096)
   * - search control stacks 0 to 3
     - 101.1 to 110.8 ps
     - 129.6 to 145.2 ps
     - 153.2 to 187.8 ps
   * - factor unit gain tables 0 and 1
     - 104.8 and 106.5 ps
     - 109.6 and 109.3 ps
     - 155.7 and 155.1 ps
   * - Gram banks 0 to 7
     - 54.9 to 88.6 ps
     - 74.4 to 118.8 ps
     - 72.4 to 138.5 ps
   * - report buffers 0 and 1
     - 105.6 and 105.5 ps
     - 112.3 and 113.7 ps
     - 112.5 and 113.3 ps

The hang measures the lead against the mean of all of the unit's
registers; the later columns against the macro's own read registers. The
stacks and gain tables hang near the root, and their registers lie behind
eight to nine tree levels, which the global routes lengthen more than the
short path to the macro gate. Three attempts were made on this tree:

.. list-table:: Attempts on base's hold buffers
   :header-rows: 1

   * - run
     - change
     - result
   * - 096
     - hold margin 8 ps in place of 16 at global route
     - 1,707 buffers at global route in place of 1,783: most go to
       endpoints below 0
   * - 096
     - setup repair at global route with no threshold swap and no
       down-sizing, or with ``-few_cells``
     - 1,783 and 1,775 buffers: the resizing of the setup repair is not
       the cause
   * - 097
     - slow-corner lead cap of the macro gates 80 ps in place of 110
     - fast-corner leads fell to 7.6 to 36.9 ps and the report buffers
       lagged their registers by 20 to 29 ps; the repair after the tree
       inserted 1,917 buffers and the one at global route 1,065, 2,982
       together against 2,781
     
Run 096 ran each repair on the same global route and took it back before
the next, so the counts are of one step and not of a finished layout.
Base's hold buffers stay over their bound, listed in ``tb/pending``. The
cause is the growth of the macro lead from the hang to global route. A
hang that measures the lead again after the tree is evened out, and
against the macro's own read registers, was not tried.

Sign-off of release 3.0
-----------------------

The record run of release 3.0 is ``make -j2 signoff SIGNOFF_FLAGS=--record``
in a fresh clone of 20ff12e, with an empty build folder and no lock beside
it (runs 094 and 095). It synthesized, laid out both outlines in their
chains and gave SIGNOFF PASS on ``base_eco`` and ``rev2_eco``, 28 checks
passed each (lock, antenna, rebuilt, levels, faults and record not
applicable). Its figures are committed in ``runs/signoff.csv`` (a7cd78d).
The layouts equal those of runs 092 and 093 in the working tree (the same
hold buffers, cells and utilization).

.. list-table:: Sign-off of release 3.0 (runs 094 and 095) against release 2.0 (runs 054 and 055)
   :header-rows: 1

   * - figure
     - base 2.0
     - base 3.0
     - rev2 2.0
     - rev2 3.0
   * - verdict
     - PASS
     - PASS, 28 passed
     - PASS
     - PASS, 28 passed
   * - setup at SS
     - +37.3 ps
     - +31.5 ps
     - +35.9 ps
     - +32.7 ps
   * - hold at FF
     - +13.4 ps
     - +13.3 ps
     - +11.7 ps
     - +11.7 ps
   * - power (goal 62 mW; 2.0: 60 mW)
     - 51.87 mW
     - 58.05 mW
     - 52.48 mW
     - 57.69 mW
   * - clock power (7.78 and 8.39 mW)
     - 6.912 mW
     - 7.510 mW
     - 7.456 mW
     - 7.313 mW
   * - static IR drop, VDD and VSS
     - 1.52%, 1.40%
     - 1.27%, 1.36%
     - 1.64%, 1.94%
     - 0.97%, 0.95%
   * - clock skew, sign-off
     - 50.2 ps
     - 40.2 ps
     - 47.5 ps
     - 82.2 ps
   * - port register window at SS (45.2 ps)
     - 21.3 ps
     - 19.1 ps
     - 15.3 ps
     - 17.2 ps
   * - mutants, all benches
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - same RTL
     - same RTL

Power and IR drop rest on typical-only macro views and are estimates.
Base's worst drop lies at the tap buffer of gain table 1 (VSS, 9.5 mV),
rev2's at the trunk's leaf and root buffers near the clock entry. Rev2's
skew of 82.2 ps at sign-off (84.4 ps over every register at SS in
``make check-clock-tree``, latency 252.8 to 388.3 ps) is twice base's; it
is reported and not bounded, its port registers lie within 17.2 ps of the
mean at SS, and the cause of the wider spread was not traced.

Every own check of ``make signoff`` ran at the end of its chain on these
layouts:

.. list-table:: Own checks of runs 094 and 095
   :header-rows: 1

   * - check
     - base
     - rev2
   * - ``check-clock-tree`` (SS, every register)
     - latency 293.2 to 388.9 ps, skew 46.4 ps
     - latency 252.8 to 388.3 ps, skew 84.4 ps
   * - ``check-scan``
     - 22 chains, 305 to 605 flops, 6,121 bits
     - 22 chains, 305 to 606 flops, 6,143 bits
   * - ``check-reset-x``
     - pass on the RTL and the layout netlist
     - pass on the layout netlist
   * - ``check-idle-power``
     - 3.7% (0.783 of 21.430 mW)
     - 3.6% (0.763 of 21.070 mW)
   * - ``check-cells``
     - 73,406 cells, 2,839 hold buffers
     - 72,046 cells, 2,363 hold buffers
   * - ``report-hold-buffers`` (2,600 and 2,650)
     - fails: 2,839
     - 2,363
   * - ``check-coupling``
     - fails: one net at placement (below)
     - pass
   * - ``check-reset-tree`` (placed WNS, behind the synchronizer)
     - +53.8 ps, +174.0 ps
     - +32.0 ps, +309.9 ps
   * - ``check-utilization``
     - 52.1%
     - 54.2% (limit 56%)
   * - ``check-gated``, ``check-slvt``
     - 97.7%, 0%
     - same netlist, 0%
   * - ``check-macro-clocks``, ``check-macro-gating``
     - pass, every macro within 5%
     - pass, every macro within 5% (and on the RTL)
   * - ``report-power-classes`` (23.0 and 23.7 mW)
     - 20.43 mW
     - 20.07 mW
   * - ``check-floorplan``, ``check-rev2``
     - pass
     - pass, 325 pins

``check-coupling`` fails on base because the setup repair on the legal
placement (commit 19d2588, ``flow/placed.tcl``) left one net ahead of set
or reset pins that the router warns could be flipped by its neighbours::

    [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins: net6495 may move by 0.74 of the supply. Stronger drivers, buffers or space for the wires cure it.

That repair sized 27,369 cells for three failing endpoints. No later stage
of the layout or of its ECO warns of any net, and rev2's logs are clean.
The check holds every stage, so it stays failed and is listed in
``tb/pending``.

The hand-off views of both record layouts pass ``make handoff`` (runs 098
and 099): the abstracts equal the 1.1 LEF, rev2's pins equal base's, the
views read without a warning, and the port slacks of a top timed through
them lie within 4.65 ps of the block's in base and 5.45 ps in rev2. Timed
at 983.04 MHz with the standard configurations (``make signoff-983``, runs
100 and 101), the layouts give setup +144.5 ps in base and +145.7 ps in
rev2 at SS and hold +13.3 and +11.7 ps at FF, with all 8 timing checks
passed. ``doc/pins.rst``, written again by ``make pin-table`` from the
record layouts, is unchanged.

Release run
-----------

The release run is ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of a7cd78d (20ff12e with the record committed) beside the lock, with
an empty build folder (runs 102 and 103). It started at 14:04, and the two
sign-offs ended at 15:32 and 15:33 with SIGNOFF PASS on ``base_eco`` and
``rev2_eco``, 30 checks passed each: the lock check compared 44 locked
files and found none missing or changed, and the record check found every
figure within 2% of ``runs/signoff.csv``. The figures equal those of the
record run to the last digit. The own checks at the end of each chain gave
the results of runs 094 and 095: base fails ``report-hold-buffers``
(2,839) and ``check-coupling``, and every other own check passes in both
outlines, so the make ends with an error. The make ended at 16:04, 2 hours after it started.

Memory in use peaked at 30.4 GB in the release run (sampled every 15 s,
with the standard-grade timing of runs 100 and 101 and the hand-off of run
099 beside it for part of the time), and at 35.1 GB in the record run,
beside probes of up to 3.6 GB.

CI (``.ci/run`` in a fresh clone, empty HOME, bare environment) passed
10 of 10 steps at e039c9d in 18.9 minutes, beside the release run's own
checks, and at f936798 in 19.6 minutes.


Not checked
-----------

- The experiments ran at 5 threads and the sign-off builds at 7. Base
  came out the same at both (run 075 equals run 071), but rev2's record
  differed from run 072 until its slew aim was given (see Record runs).
- e3 was judged by the clock cell estimate and e5 by its hold buffers
  and that estimate, with no sign-off power run. The estimates did not
  track sign-off (e1 above), and e3's rev2 layout was stopped.
- e6's slew failure on the stack gate's scan enable was not traced
  further.
- The e4 layouts ran only the sign-off power check. Their setup and hold
  are the flow's final report, and their IR drop was not run.
- Which outline gave the 1.04% and 1.13% drop of runs 064 and 065 was not
  recorded.
- Run 066 placed rev2 only. The base layouts with the 400 ps reset bound
  (runs 067 to 074) give no figure behind the synchronizer here.
- The placement figures of runs 060 to 066 use ideal clocks and placement
  parasitics, and cannot be set against the review's scaling of routed
  slack.
- The macro clock lead table of Hold buffers at 20ff12e is base's, at SS
  and against the read registers only. No lead table was made at FF, for
  rev2 or on the final layouts. Setup on the macro inputs and gate enables
  is covered by sign-off slack only.
- Runs 088 to 093 were made in the working tree before this record's
  last session. Their logs are not kept, and their figures are those
  noted when they ran; runs 094 and 095 rebuilt the same layouts.
- Runs 096 and 097 are probes of one outline and one step: their hold
  buffer counts are of the repair at the tree stage and at global route,
  not of finished layouts.
- A hang of the macro gates that measures the lead again once the tree is
  evened out, or with an allowance for the growth at global route, was
  not tried.
- At placement, net6495 runs from a ``BUFx16f`` at (114.4, 152.7) um to
  four loads, the farthest at (139.5, 90.0) and (255.7, 151.9) um. Which
  set or reset pins lie behind it, and why the setup repair on the legal
  placement sized 27,369 cells for three endpoints, was not examined. A probe of that repair with ``-few_cells`` (on a legal
  placement rebuilt outside the flow, -128.3 ps against the flow's -115.4
  ps) left -106.9 ps.
- Why rev2's clock skew is twice base's was not traced.
- The slack of ``rpt_ready`` alone at 983.04 MHz was not taken out of
  runs 100 and 101.
- The release run's make ends with an error, because two own checks fail
  in base (hold buffers and coupling); its sign-offs pass.
- Why base's tree with release 2.0's settings draws more clock power than
  2.0's was not traced beyond the cell counts above.
