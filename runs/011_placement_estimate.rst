Placement estimate of the 1.0 flow
==================================

The core clock domain is reset through ``u_core_reset``, a two-stage
synchronizer whose output passes the test-mode bypass
(``u_core_reset.u_bypass``) and then reaches the control flops of every
unit. These flops take the reset synchronously. The path from
``u_core_reset.synced`` through the reset's buffer tree and the next-state
logic to each control flop is therefore an ordinary single-cycle setup path
at 983.04 MHz. Since commit d5fe2a9 the synchronizer is moved to the rows
under ``rst_core_n`` on the north edge after global placement
(``flow/reset_placement.tcl``, sourced by ``flow/global_placed.tcl``), so
that the raw reset stays short.

Both outlines were placed from the committed flow at commit aee881f, whose
placement inputs (RTL, constraints and ``flow/``) are those of release 1.0
(commit 9345c6f). The placement stage reported::

    base: placed slow: setup wns -72.7 ps, tns -681.8 ps, hold wns 21.0 ps
    rev2: placed slow: setup wns 4.2 ps, tns 0.0 ps, hold wns 21.0 ps

Worst paths
-----------

All 22 failing endpoints of base start at ``u_core_reset.synced``
(``placed_endpoints.rpt``)::

    ingest_enable$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)  953.70 1026.44  -72.74 (VIOLATED)
    u_gram_ingest.matrices_written[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  953.24 1008.18  -54.94 (VIOLATED)
    u_gram_ingest.low_free[6]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)  944.88  997.13  -52.25 (VIOLATED)
    u_report_assembly.rpt_last$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  957.39 1009.46  -52.07 (VIOLATED)
    u_report_sequencer.start_refused$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  957.32  994.80  -37.49 (VIOLATED)

They are control flops of gram ingest (x = 41 to 47 um and 136 to 138 um),
report assembly and the report sequencer (around x = 130 um, y = 10 to
45 um), search control and the two top-level unit enables, all in the
south half of the die, 126 to 190 um (Manhattan) from the bypass at
(113, 183) um. The worst path spends 20 buffers before it reaches logic
(``placed_setup.rpt``, lines left out where marked)::

     1    0.8   16.4   27.2   98.3 ^ u_core_reset.u_bypass/Y (AO22x1_ASAP7_75t_L)
     1    6.7   29.4   39.7  138.0 ^ load_slew6191/Y (BUFx5_ASAP7_75t_R)
     ...
     1    1.2   11.1   35.9  355.6 ^ load_slew6196/Y (BUFx4f_ASAP7_75t_R)
     2    1.8    8.9   17.7  373.4 ^ rebuffer5347/Y (BUFx6f_ASAP7_75t_L)
     ...
    13   11.7   44.2   60.7  721.6 ^ load_slew6200/Y (BUFx5_ASAP7_75t_R)
     3    2.2   35.0   32.8  754.4 v _083672_/Y (OAI21x1_ASAP7_75t_R)
     4    6.9   86.0  102.8  857.2 v _090924_/Y (OR4x1_ASAP7_75t_R)
     2   16.9   74.4   72.6  929.9 v rebuffer4860/Y (BUFx3_ASAP7_75t_R)
     1    0.6   22.0   96.5 1026.4 v _094040_/Y (OR4x1_ASAP7_75t_R)

On the die this path runs from the synchronizer south to y = 115 um, east
along y = 97 um to x = 200 um, back west to x = 139 um and south to
(134, 46) um, where its logic starts, and then to ``ingest_enable`` at
(53, 67) um. Of its 462 um of wire (half perimeter of each net) 340 um lie
in the reset tree, against 176 um from the bypass to the flop.

.. list-table:: Same endpoints, worst path through ``u_core_reset.u_bypass``
   :header-rows: 1

   * - endpoint
     - base slack
     - base reset at logic
     - base tree cells, wire
     - rev2 slack
     - rev2 reset at logic
     - rev2 tree cells, wire
   * - ``ingest_enable``
     - -72.7 ps
     - 722.5 ps
     - 17, 340 um
     - +166.0 ps
     - 463.0 ps
     - 8, 195 um
   * - ``u_gram_ingest.matrices_written[4]``
     - -54.9 ps
     - 764.3 ps
     - 18, 367 um
     - +195.7 ps
     - 481.9 ps
     - 9, 209 um
   * - ``u_gram_ingest.low_free[6]``
     - -52.3 ps
     - 853.6 ps
     - 20, 423 um
     - +297.5 ps
     - 490.6 ps
     - 9, 206 um
   * - ``u_report_assembly.rpt_last``
     - -52.1 ps
     - 946.6 ps
     - 21, 415 um
     - +351.8 ps
     - 530.9 ps
     - 7, 269 um
   * - ``u_report_sequencer.start_refused``
     - -37.5 ps
     - 859.0 ps
     - 20, 376 um
     - +293.7 ps
     - 525.9 ps
     - 7, 269 um
   * - ``u_search_control.state[0]``
     - -24.3 ps
     - 640.3 ps
     - 12, 286 um
     - +154.7 ps
     - 453.4 ps
     - 6, 220 um
   * - ``projection_enable``
     - -6.2 ps
     - 739.1 ps
     - 17, 340 um
     - +253.2 ps
     - 463.0 ps
     - 8, 195 um

The reset arrival is taken at the first logic gate after the tree. Tree
cells are the buffers and the placer's inverter pairs between the bypass
and that gate, and the wire is the sum of their nets' half perimeters.
Each of the 22 flops lies within 16 um (Manhattan) of its place in the
other outline.

Cause
-----

The timing-driven global placement puts the synchronizer near its loads
and buffers the reset from there (the ``rebuffer`` cells). The flow's
global placement report, taken before the hook moves the synchronizer,
shows the bypass driving ``rebuffer5347`` directly, and base met setup at
that point with 18.2 ps to spare. The hook then moves the eight cells of
``u_core_reset`` about 86 um north and 86 um west, to the row under
``rst_core_n``, and leaves the tree where it was. The resizer after global
placement repairs the new stretch only for slew and length. It adds 16 of
its 37 buffers to this tree, six of them as a chain from the synchronizer
to the old root at (199, 97) um, from which the tree still fans out west
and south. The tree reaches its last load at 875.8 ps, and the next-state
logic behind it adds 25 to 331 ps on the 22 failing paths.

Rev2 differs only in where its placer had put the synchronizer, which was
under the pin at (114, 140) um. The move adds a straight run of 43 um, the
tree keeps 14 buffers in 9 levels, its last load is reached at 512.3 ps
and every path through it keeps 154 ps or more. Nothing in the rev2 outline
holds the placer to that choice, so the same miss can appear in rev2 after
any change that moves it.

The miss is thus a fault of the placement steps, not a limit of the logic
or of the outline. With the synchronizer's paths left out, base's worst
slack is +12.7 ps (a factor correction path of the Cholesky unit), better
than rev2's +4.2 ps. The setup repair after the clock tree
(``flow/cts_done.tcl``) rebuilds the tree. In the present build base left
the clock tree stage at +31.8 ps, with 13 buffers in 5 levels in the reset
tree and +233.1 ps on its worst path. The routed 1.0 layouts sign off at
+41.9 ps (base) and +31.5 ps (rev2) in runs 032 and 033.

Fix
---

The 1.0 flow stays as released. In a later release the hook that moves a
synchronizer should also remove the buffers behind its bypass
(``remove_buffers`` on them), so that the resizer after global placement
builds the tree from the synchronizer's final place. The raw reset side is
not touched. This was tried on copies of both placed databases: the tree's
buffers removed, ``repair_design`` and ``detailed_placement`` run, and
``check_placement`` clean. Base then met setup at +12.7 ps with no path
through the reset below +51.8 ps, and rev2 kept its +4.2 ps. Placing the synchronizers before global
placement, so that the timing-driven placer starts from their final place,
would serve as well but was not tried.

.. list-table:: Base and rev2 at placement (SS, ideal clocks, placement parasitics)
   :header-rows: 1

   * - figure
     - base
     - rev2
   * - worst slack after global placement (``3_global_place.rpt``)
     - +18.2 ps
     - -0.8 ps
   * - synchronizer at global placement (first buffer behind the bypass)
     - 199, 97 um
     - 114, 140 um
   * - synchronizer as placed
     - 113, 183 um
     - 112, 183 um
   * - reset tree, buffers in levels
     - 31 in 20
     - 14 in 9
   * - reset tree wire, sum of half perimeters
     - 858 um
     - 318 um
   * - last reset load reached
     - 875.8 ps
     - 512.3 ps
   * - setup WNS, TNS
     - -72.7 ps, -681.8 ps
     - +4.2 ps, 0
   * - failing endpoints, all behind ``u_core_reset``
     - 22
     - 0
   * - setup WNS without the paths from ``u_core_reset.synced``
     - +12.7 ps
     - +4.2 ps
   * - tree rebuilt on a copy, setup WNS and TNS
     - +12.7 ps, 0
     - +4.2 ps, 0
   * - tree rebuilt on a copy, buffers, last load, worst reset path
     - 16 in 5 levels, 447.6 ps, +51.8 ps
     - 9 in 6 levels, 431.3 ps, +136.9 ps
   * - setup at sign-off of the routed 1.0 layouts (runs 032, 033)
     - +41.9 ps
     - +31.5 ps

What was run
------------

The two ``3_place.odb`` and ``3_place.sdc`` files, and base's ``4_cts.odb``
and ``.sdc`` of the same build, were copied out of the flow's results.
Each copy was timed by laypnr on one thread with the slow corner's
libraries and the macros, its own SDC, ``flow/wire_rc.tcl`` and
``estimate_parasitics -placement``. The placed figures of the flow's log
were reproduced exactly. ``scripts/reset_tree.tcl`` reports a
synchronizer's tree and the worst paths through it::

    ODB=3_place.odb SDC=3_place.sdc taskset -c 14 laypnr -threads 1 -exit scripts/reset_tree.tcl

The endpoint comparison, the path wire, the rebuilt tree and a picture of
both reset trees were made by scripts that stay in the build folder
(``build/analysis/placement``).

Not checked
-----------

- The rebuilt tree was timed for setup at SS only. Hold at FF, the later
  stages and sign-off were not run on it. It was built on the detailed
  placement, whereas in the flow the resizer and detailed placement would
  follow the hook, so a flow run can give other figures.
- The placer's place for the synchronizer is inferred from the first
  buffer behind the bypass in the global placement report, because no
  database is written between global placement and the hook.
- Rev2's clock tree stage of the same build was not timed. Other seeds, and
  the register domain's synchronizer (whose placed tree has 5 buffers in 4
  levels and no failing path), were not looked at further.
