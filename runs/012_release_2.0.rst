Release 2.0: macro clock gates and new base layers
==================================================

Release 1.1 spent most of its workload power in the macros' clock pins.
Its power check on base gave 91.1 mW: 18.8 mW of standard cells, 43.3 mW
of Liberty power of the 16 macros and 29.0 mW that the limits add for them
(``power.macro_mw``). Each macro drew about 2.70 mW, of which 2.57 to
2.58 mW was internal power of its clock pin, because the kit's fakeram
views charge 1.345 pJ on every clock edge whether ``ce_in`` is high or
not, and every macro was clocked by its unit's root gate for the whole
search. A Gram bank is accessed in about 4 of the 39 cycles of a node, a
stack or gain-table macro once or twice a node, and a report buffer about
once a matrix.

Release 2.0 gives each wrapper a clock gate of its own, enabled by the
access (commit bab6472), and builds both outlines again from the new
netlist. The same build takes record 011's fix of the core reset tree.
Every figure below comes from ``make -j2 signoff`` in a clean clone of
commit 36af40f, whose layouts were then signed off by ``signoff run
--record`` with SIGNOFF PASS on both (runs 048 and 049). Runs 046 and 047
were layouts of the working tree that chose the tree scripts. This was the
first build of 2.0. The release was built again with each macro gate on
the core clock, which closed the hold buffer and clock power targets
(record ``runs/013_macro_gates_core_clock.rst``).

Clock tree
----------

``flow/cts_prepare.tcl`` takes each macro gate's clock pin off the tree,
and ``flow/cts_done.tcl`` places the gate at the mouth of the macro's pin
channel with the macro's clock buffer beside it and hangs it on the branch
of its unit's clock that brings the macro pin nearest 50 ps ahead of the
unit's registers. The gate adds 26 to 31 ps at SS, so the macros that 1.1
already hung on their unit's root-gate output cannot reach the lead. The
tree stage logged these leads in base (mean of the unit's ungated
registers, placement parasitics):

.. list-table:: Macro clock lead at the tree stage, base (ps, SS and FF)
   :header-rows: 1

   * - macros
     - release 1.1
     - release 2.0
   * - Gram banks 0 to 3
     - 49.5 to 66.5, 7.3 to 19.4
     - 5.9 to 12.0, -6.0 to -3.8
   * - Gram banks 4 to 7
     - 45.6 to 48.3, 18.7 to 21.3
     - 30.3 to 38.4, 16.5 to 20.3
   * - gain tables
     - 37.9 to 38.9, -8.3 to -7.1
     - 70.6 to 71.2, 15.8 to 16.2
   * - stacks
     - 43.0 to 60.0, -4.8 to 10.8
     - 11.0 to 22.5, -22.0 to -12.7
   * - report buffers
     - 48.0 to 69.0, 30.5 to 32.5
     - 40.3 to 41.8, 18.6 to 19.9

``make check-macro-clocks`` holds every final layout to the structure: each
macro clocked from its own wrapper's gate through one buffer, and the
gate's enable the macro's ``ce_in`` through buffers only. It fails on the
release 1.1 layout, where the macros are clocked by a buffer on the unit's
clock.

Reset tree
----------

The placement hook that moves the core reset synchronizer under its pin now
removes the buffers behind its bypass, so the repair after global placement
builds the tree from the synchronizer's final place. It removed 11 buffers
in base and 15 in rev2. ``make check-reset-tree`` (``scripts/reset_tree.tcl``
on each ``3_place.def``, OpenROAD with the flow's wire RC) reads:

.. list-table:: Placement at SS, placement parasitics
   :header-rows: 1

   * - figure
     - base 1.1
     - base 2.0
     - rev2 1.1
     - rev2 2.0
   * - placed setup WNS (flow log)
     - -72.7 ps
     - +35.5 ps
     - +4.2 ps
     - +12.6 ps
   * - worst path through ``u_core_reset.u_bypass``
     - -72.7 ps
     - +187.1 ps
     - +154.7 ps
     - +205.2 ps
   * - reset tree, buffers in levels
     - 31 in 20
     - 16 in 8
     - 14 in 9
     - 13 in 7

The check fails when given bounds the layout does not meet (MIN_WNS 40 and
MIN_SLACK 200 on base gave ``FAIL reset-tree: 2 problems``).

Hold repair
-----------

.. list-table:: Hold buffers by the pin they serve (``scripts/hold_buffers.py``)
   :header-rows: 1

   * - class
     - base 1.1
     - base 2.0
     - rev2 1.1
     - rev2 2.0
   * - scan input of a flop
     - 264
     - 302
     - 249
     - 291
   * - data or reset pin of a flop
     - 1,672
     - 675
     - 1,716
     - 1,090
   * - macro input
     - 367
     - 1,019
     - 914
     - 1,246
   * - output port
     - 0
     - 49
     - 18
     - 0
   * - other logic
     - 486
     - 754
     - 522
     - 923
   * - total (target: at most 1.1's)
     - 2,789
     - 2,799
     - 3,419
     - 3,550

The macro inputs took the growth. In base the buffers that end at a macro
pin are 406, on Gram banks 0 to 3 (174), the stacks (146), the report
buffers (65) and bank 7 and the gain tables (21), against 1.1's 134 on
the gain tables and 89 on three stacks. These are the macros whose lead
fell in the table above. The paths between root gate branches (data and
other logic) changed with the new tree, and the port registers on late
branches now take 49 buffers at output ports in base.

A second attempt (run 047, a working tree that was not committed) widened the
branch search to the unit's root gate and ten candidates. It raised the
Gram banks' lead to 35 to 84 ps at SS, but the whole repair came out at
3,400 hold buffers in base and 3,788 in rev2, with rev2's shift hold at
-0.6 ps in the flow's final report, so the first search was kept. The
remaining fix is the one the review named (design review G2): clock the
gates of the stacks from above their unit's root gate, with the root
enable in the gate's enable. It was not made in 2.0, and the target stays
open in ``tb/pending``.

Power
-----

``make report-power-classes`` splits the sign-off power check's instance
table. The release 1.1 figures are of its release runs at commit 5d20762
(runs 042 and 043), those of 2.0 of runs 048 and 049. Macro power rests on
typical-only views and is an estimate.

.. list-table:: Workload power by class (mW)
   :header-rows: 1

   * - class
     - base 1.1
     - base 2.0
     - rev2 1.1
     - rev2 2.0
   * - macros, Liberty (16)
     - 43.318
     - 4.664
     - 43.320
     - 4.666
   * - macros, ``power.macro_mw``
     - 29.000
     - 29.000
     - 29.000
     - 29.000
   * - clock tree buffers and inverters
     - 6.285
     - 6.676
     - 6.692
     - 6.110
   * - root, register and macro clock gates
     - 0.638
     - 0.639
     - 0.648
     - 0.648
   * - macro clock buffers
     - 0.338
     - 0.019
     - 0.338
     - 0.019
   * - registers
     - 5.939
     - 5.971
     - 5.951
     - 5.981
   * - logic
     - 5.226
     - 5.141
     - 5.241
     - 5.207
   * - hold buffers
     - 0.364
     - 0.141
     - 0.317
     - 0.308
   * - standard cells (target: at most 1.1's)
     - 18.789
     - 18.587
     - 19.188
     - 18.275
   * - clock power, ``clock_power_mw`` (target: at most 1.1's)
     - 7.260
     - 7.334
     - 7.679
     - 6.778
   * - ``power_mw`` (goal: at most 60)
     - 91.107
     - 52.251
     - 91.509
     - 51.941

.. list-table:: Workload power by memory (mW, Liberty, 2.0 against 1.1)
   :header-rows: 1

   * - memory
     - base 1.1
     - base 2.0
     - rev2 1.1
     - rev2 2.0
   * - Gram store, 8 macros
     - 21.69
     - 3.22
     - 21.69
     - 3.22
   * - beam-gain table, 2 macros
     - 5.41
     - 0.34
     - 5.41
     - 0.34
   * - candidate stack, 4 macros
     - 10.82
     - 0.85
     - 10.82
     - 0.85
   * - report buffers, 2 macros
     - 5.41
     - 0.26
     - 5.41
     - 0.26

Base's clock power rose by 0.07 mW: its tree has 136 more buffers (2,405
against 2,269), while the macro clock buffers, which no longer switch
every cycle, fell from 0.338 to 0.019 mW. Rev2's tree is smaller than in
1.1. The base target stays open in ``tb/pending``.

Gating measurement
------------------

``make check-macro-gating`` on the release 2.0 RTL (commit bab6472)
counts 20,001 edges for 20,000 accesses at each Gram bank, 3,137 for 3,136
at each gain table, 6,145 for 6,144 at each stack macro and 9 for 8 at each
report buffer. The one edge over is a rise to X in the first reset of the
four-state run. On release 1.1 it fails on all 16 macros (9.7 to 24,209
times the accesses). On the final netlists of both outlines, compiled
from a random start, every Gram bank sees 20,001 edges for 20,000
accesses, every gain table 3,136 for 3,136, every stack macro 6,144 for
6,144 and every report buffer 8 for 8.

Not checked
-----------

- The lead figures come from the tree stage's placement estimate, not from
  sign-off.
- Only two attempts at the hold-buffer target were made.
