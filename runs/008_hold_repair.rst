Hold repair at its cause
========================

Record 005 showed 4,949 endpoints below the hold margin after the clock
tree (worst -79.6 ps at SS and -74.9 ps at FF), 6,712 hold buffers added
by the repair after the tree in base (6,396 in rev2) and about 1,100 more at
global route. In the delivered base layout of a clean rebuild of commit
b807b95, 7,857 of about 70,400 cells were hold buffers, and followed to their
loads 5,425 of them ended on a scan input and 1,449 on a data pin.

Cause
-----

The chains were stitched by location after the first global placement, as
a snake over the whole block, before the tree existed. Neighbours in a chain
then often hung on different clock gate branches, whose insertion delays
at SS spread from 247 to 389 ps, and a shift link from an early flop to a
late one fails hold by up to the difference. The hold margin of 20 ps over
the 8 ps uncertainty had no derivation.

``flow/hold_classes.tcl`` now sorts the endpoints below the margin after
the tree, before repair, into classes, by the kind of pin they end on and
by whether launch and capture share a clock gate branch. The placement
chains below are the chains as stitched before the tree, which the old flow
kept. Figures from the clock tree logs of runs 030 and 031 (16 ps margin).

.. list-table:: Endpoints below 0 / below the margin after the tree, worst slack
   :header-rows: 1

   * - class
     - base, placement chains
     - base, chains along the tree
     - rev2, placement chains
     - rev2, chains along the tree
   * - scan input, mode shift
     - 379 / 1,792, -75.3 ps
     - 2 / 166, -8.6 ps
     - 340 / 1,853, -73.0 ps
     - 0 / 202, 0.0 ps
   * - port register against its budget
     - 147 / 154, -79.7 ps
     - 148 / 155, -79.7 ps
     - 160 / 176, -84.3 ps
     - 161 / 180, -84.3 ps
   * - macro input
     - 149 / 382, -25.6 ps
     - 152 / 371, -26.6 ps
     - 265 / 393, -39.1 ps
     - 263 / 390, -40.8 ps
   * - clock gate enable
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - within one gate branch
     - 0 / 10
     - 0 / 9
     - 0 / 15
     - 0 / 15
   * - between branches
     - 156 / 196, -26.4 ps
     - 150 / 193, -27.5 ps
     - 134 / 186, -46.4 ps
     - 137 / 181, -48.6 ps
   * - all
     - 831 / 2,534
     - 452 / 894
     - 899 / 2,623
     - 561 / 968

Fixes
-----

- The chains are stitched again after the tree (``flow/scan_restitch.tcl``).
  Each chain keeps its length and its ends. Its flops are ordered by leaf
  clock net and, within a 5 ps window of clock arrival
  (``SCAN_ARRIVAL_WINDOW``), by location, from the latest arrival to the
  earliest, so that a link goes from a later clock to an earlier one only
  within the window. Shift wire length (half perimeter) changed from 36,826
  to 38,363 um in base and from 36,717 to 35,859 um in rev2.
- Registers that take an input port are pulled 15 ps ahead of the mean
  arrival (``PORT_INPUT_LEAD``), and port registers are held within 25 ps
  of it. The earlier 35 ps let base fail the sign-off port skew check
  (51.0 ps).
- The repair margin is derived (specification, section Hold margin). Over
  the 18,452 endpoints of the base layout of b635f77, the placement
  estimate read hold better than sign-off by 0.3 ps on average, 10.4 ps at
  the 99th percentile, 16.0 ps at the 99.9th and 31.7 ps at most, so
  ``HOLD_SLACK_MARGIN`` is 16 ps. The flow's extraction of the routed layout
  read at most 5.6 ps better (4.0 ps at the 99.9th percentile), so the ECO
  keeps ``ECO_HOLD_MARGIN`` at 5 ps. Both were measured in mode ``func``.

Before and after
----------------

Before is runs 026 and 027 (commit 83bad20) and the rebuild of b807b95 for
the buffer split. After is runs 030 and 031 (``make signoff --record`` in a
clean clone of commit b769081). Hold buffers by load are from ``make
report-hold-buffers`` on the delivered layouts. Power is the sign-off
command's at TT on the workload, and its macro share (72.3 mW) rests on
typical-only views, so power figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base after
     - rev2 before
     - rev2 after
   * - endpoints below the margin after the tree
     - 4,949
     - 894
     - not recorded
     - 968
   * - hold buffers added after the tree
     - 6,712
     - 2,090
     - 6,396
     - 2,818
   * - hold buffers in the delivered layout
     - 7,857
     - 2,789
     - 7,454
     - 3,419
   * - on a scan input
     - 5,425
     - 264
     - 5,237
     - 249
   * - on a data or reset pin
     - 1,449
     - 1,672
     - not split
     - 1,716
   * - on a macro input
     - not split
     - 367
     - not split
     - 914
   * - at an output port
     - not split
     - 0
     - not split
     - 18
   * - on other logic
     - not split
     - 486
     - not split
     - 522
   * - cell area, sign-off
     - 11,102 um2
     - 10,812 um2
     - 11,120 um2
     - 10,894 um2
   * - utilization routed
     - 52.6%
     - 52.0%
     - 54.8%
     - 54.4%
   * - standard-cell power
     - 18.2 mW
     - 18.8 mW
     - 18.9 mW
     - 19.2 mW
   * - idle share of cell power (``make check-idle-power``)
     - 3.3%
     - 3.4%
     - 3.4%
     - 2.8%
   * - setup slack, sign-off
     - +47.3 ps
     - +41.9 ps
     - +36.6 ps
     - +31.5 ps
   * - hold slack, sign-off
     - +14.9 ps
     - +13.9 ps
     - +14.6 ps
     - +9.0 ps
   * - clock skew, sign-off
     - 86.6 ps
     - 105.4 ps
     - 56.8 ps
     - 94.2 ps

The scan shift simulation passes through all 22 chains in both outlines
(``make check-scan``: 305 to 604 flops a chain in base, 305 to 605 in rev2).
Utilization of rev2 is 52.3, 53.0, 54.2 and 54.4% at floorplan, placement,
tree and route, under the 56% limit at every stage.

What remains
------------

- Port registers (155 in base) stay below the margin. Those of the ingest
  branch arrive about 55 ps after the mean at FF, and those of the report
  assembly branch are late at SS. Their budgets are fixed by the interface,
  so their hold is repaired with buffers.
- Macro inputs (371) stay, because the macros are clocked about 50 ps
  ahead of their flops to meet their own input hold, and the kit's fakeram
  views ask for it at every corner. Rev2's denser macro rows need 914 of
  these buffers.
- Paths between root gate branches (193) stay, because the tree builder
  does not balance the latency of the branches behind different root
  gates. Balancing them by hand would move the port budgets' reference
  arrival as well.

Standard-cell power rose by about 0.6 mW in base although 5,068 hold
buffers went. The hold buffers of the delivered base layout draw 0.37 mW
and the clock tree 6.9 mW (sign-off power report of run 030, by instance).
The tree of the new layouts is larger (3,863 against 3,683 clock cells in
base) and its skew is higher, which is the likely cause. The power of the
old layout's tree was not split out, so this was not confirmed. Neither was
the hold margin measured in mode ``shift``.
