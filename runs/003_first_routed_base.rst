First routed base and whole sign-off
====================================

The base outline of commit 30f5914 (RTL as placed in record 002) was taken
through the clock tree, hold and setup repair at both corners, global and
detailed routing, fill, GDS and the scripted ECO stage, and the whole
sign-off ran on the ECO's layout (variant ``base_eco``).

.. list-table:: Stage figures, base, commit 30f5914 (flow's own timing)
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - overflow or DRC
     - utilization base / rev2 outline
   * - clock tree, before repair
     - -232.4 ps
     - -101.2 / -61.0 ps
     -
     - 51.4 / 53.6%
   * - clock tree, repaired (7,678 hold buffers)
     - +26.7 ps
     - +29.8 / +20.0 ps
     -
     - 52.5 / 54.8%
   * - global route (564 more hold buffers)
     - +21.2 ps
     - +32.0 / +20.0 ps
     - 2,841 at first, 0 after the extra iterations
     - 52.7 / 55.0%
   * - detailed route
     - +20.4 ps
     - +32.0 / +19.8 ps
     - 0 violations
     - 52.7 / 55.0%
   * - finish and ECO (8 hold buffers)
     - +22.0 ps
     - +16.0 / +8.0 ps
     - 0 violations
     - 52.7 / 55.0%

The clock tree has 298 to 323 ps of insertion on ``core_clk`` (24 ps of
skew at the flops) and 186 to 189 ps on ``reg_clk``. The macros are clocked
ahead of the flops around them, by 78 to 80 ps (beam-gain tables), 40 to
64 ps (Gram banks) and 24 to 50 ps (stack) at SS. About 90% of the 8,253
hold buffers sit on scan links between flops on different tree leaves.

Sign-off
--------

``signoff run signoff/qujing.toml -D variant=base_eco`` passed slack
(setup +30.5 ps at SS, hold +5.5 ps, both modes, every corner), clocks,
electrical, sdc, constrained, exceptions, parasitics, corners, placement,
macros, grid, routing (0 violations), drc (0 markers beyond the stock
ones), lvs, power, equiv, rtl, gatesim, size, coverage and goals. It failed:

::

    ir         drop/VDD: 3.9544 % (at most 2), 27.7 mV at u_report_assembly.g_buffer[1].u_buffer.u_macro (189.24, 12.96)
    crossings  reset/rst_core_n: rst_core_n to assembly_enable: stage 1 of 2 (assembly_enable) must feed
               one flip-flop of its own clock and nothing else ... and 567 more
    structure  unread_input: 16 unread inputs not listed (reg_wdata[16] ...)
    mutants    all: 25 of 30 caught (at least 26)
    record     runs/signoff.csv has no row

.. list-table:: Main figures of that run
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no fill, tap or decap)
     - 70,629
   * - cell area
     - 11,162 um2
   * - utilization
     - 52.7%
   * - power on the workload (macros from typical views, an estimate)
     - 90.5 mW, of which 72.3 mW macros and 2.1 mW leakage
   * - wire length
     - 481 mm

Fixes that followed: the test-mode reset bypass is built from kit cells so
that case analysis cuts the raw reset in the functional mode (commit
11c14a8, the crossing check then passes on the synthesized netlist), the
allow list names the unread bits one by one, and the grid is reworked for
the drop at the south macros. Mutant survivors go to the testbench.
