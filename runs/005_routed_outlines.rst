Routed outlines of the frozen RTL
=================================

Both outlines were built from a clean build folder on the frozen RTL
(commit 11c14a8) with the supply grid of record 004 and port registers
moved up their clock branch after the tree (commit 18c19e3), through
synthesis, placement, clock tree, repair at both corners, global and
detailed routing, fill, GDS and the scripted ECO stage. Each outline ran
on six pinned cores, from synthesis to the ECO layout in about ten
minutes. The whole sign-off ran on each ECO layout (variants ``base_eco``
and ``rev2_eco``).

.. list-table:: Stage figures from the flow's own timing (setup at SS, hold at SS / FF)
   :header-rows: 1

   * - stage
     - base setup
     - base hold
     - rev2 setup
     - rev2 hold
     - utilization base / rev2
   * - placement, ideal clocks
     - +10.1 ps
     - +21.0 / -4.6 ps
     - +5.5 ps
     - +21.0 / -5.1 ps
     - 50.8 / 52.9%
   * - clock tree, before repair
     - -43.4 ps
     - -79.6 / -74.9 ps
     - -39.8 ps
     - -79.7 / -60.3 ps
     - 51.4 / 53.6%
   * - clock tree, repaired
     - +19.5 ps
     - +25.8 / +20.0 ps
     - +28.8 ps
     - +39.1 / +20.0 ps
     - 52.4 / 54.6%
   * - global route (no overflow)
     - +30.8 ps
     - +28.4 / +20.0 ps
     - +23.7 ps
     - +28.5 / +20.0 ps
     - 52.6 / 54.8%
   * - detailed route (0 violations)
     - +27.8 ps
     - +28.5 / +19.9 ps
     - +18.5 ps
     - +28.1 / +19.9 ps
     - 52.6 / 54.8%
   * - finish and ECO
     - +29.3 ps
     - +30.7 / +15.8 ps
     - +25.5 ps
     - +34.1 / +16.2 ps
     - 52.6 / 54.8%

The utilization columns give each stage's cells over the base core and
over the rev2 core. Repair after the tree added 6,712 hold buffers in base
and 6,396 in rev2, and global route 1,129 and 1,051 more. After the tree,
131 of the 265 port registers of base were moved to the input of their
leaf buffer, which brought each within 17 ps of its clock's mean arrival.

Sign-off
--------

``signoff run signoff/qujing.toml -D variant=base_eco`` and
``-D variant=rev2_eco`` passed every check that applies except two. The
drop check failed only because its pending row no longer failed, and the
record check was open, as ``runs/signoff.csv`` did not exist yet::

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row qujing:ir: remove the row
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for qujing-base_eco: run once with --record, and commit it

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - base_eco
     - rev2_eco
   * - setup slack, SS, functional mode
     - +47.3 ps
     - +36.6 ps
   * - hold slack, FF (both modes)
     - +14.9 ps
     - +14.6 ps
   * - clock skew, port skew
     - 86.6 ps, 48.7 ps
     - 56.8 ps, 37.7 ps
   * - static drop (workload power)
     - 1.20% (8.4 mV)
     - 1.18% (8.3 mV)
   * - power on the workload (an estimate: typical-only macro views)
     - 90.5 mW, macros 72.3 mW
     - 91.2 mW, macros 72.3 mW
   * - cell area, utilization
     - 11,102 um2, 52.6%
     - 11,120 um2, 54.8%
   * - router violations, DRC beyond the stock markers
     - 0, 0
     - 0, 0

The drop was 3.95% on the grid of record 003 and is now 1.20%, close to
the 1.3% that the comparison of record 004 predicted. Paths that touch a
macro rest on its typical view and are estimates.

Own checks
----------

On the ECO layouts (``make checks STAGE=6_final RESULTS_SUFFIX=_eco``):

.. list-table::
   :header-rows: 1

   * - check
     - base_eco
     - rev2_eco
   * - floorplan and scan rules
     - pass, 16 macros, 325 pins, 22 chains
     - pass
   * - utilization (rev2 at most 56%)
     - 52.6%
     - 54.8%
   * - SLVT share (at most 32%)
     - 0%
     - 0%
   * - flops behind a clock gate (at least 90%)
     - 97.7% (12,539 of 12,829)
     -
   * - rev2 pins at their base positions
     - 325 pins, and the same netlist at the floorplan
     -
   * - clock tree at SS, layout extraction
     - ``core_clk`` 246.6 to 389.1 ps, skew 98.3 ps;
       ``reg_clk`` 153.9 to 186.1 ps
     - ``core_clk`` 263.7 to 371.5 ps, skew 59.0 ps;
       ``reg_clk`` 157.1 to 190.9 ps
   * - scan shift through every chain
     - pass, 22 chains, 305 to 596 flops
     - pass
   * - four-state reset, RTL and layout netlist
     - pass, pass
     - pass, pass
   * - idle cell power (at most 15%)
     - 3.3% (0.629 of 18.99 mW)
     - 3.4% (0.668 of 19.72 mW)

The own clock tree check counts every register, behind a clock gate or not,
which is why its skew exceeds the sign-off figure. The idle check's first
try read 1.9%, with only 37% of the pins annotated, since the dump left out
cells whose names begin with an underscore. The check now fails below 95%,
and the figure above has the cells traced.

Record
------

A second whole run of each outline, with ``--record`` and the drop's
pending row removed, wrote ``runs/signoff.csv`` (20 figures each) and
passed every check except the record's own pending row, which then no
longer failed. That run had the bench of commit 46efbb5, and caught 27 of
30 mutants and 18 of 20 in control logic.

Not run
-------

The hand-off views of both outlines were written (``make handoff``) and
have not been read by a top level. Read by hand, the base views written on
commit 83bad20 give ``rpt_valid`` a clock-to-output of 422, 302 and 234 ps
(first table entry) at SS, TT and FF, so the fast view does not carry the
slow corner's delays.

Whole sign-off, signed off
--------------------------

With the pending list empty, a third whole run of each outline on commit
4505f6d (runs 022 and 023) passed every check that applies, the record
check included::

    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS qujing-base_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qujing-rev2_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of runs 020 and 021. Not applicable: no frozen
configuration, no antenna rules in the kit, no committed views, no
hardened sub-block and no planted faults.

From a clean checkout
---------------------

``make signoff THREADS=14 CPUS=0-14`` in a fresh clone of commit 59edb03,
with an empty build folder, rebuilt both outlines from synthesis to the
ECO layouts, ran the whole sign-off on each and then the own checks (runs
024 and 025). Every stage figure equalled the ones above, and both runs
ended::

    SIGNOFF PASS qujing-base_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qujing-rev2_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no locked copy to compare against in that folder; it
passes in the project's checkout. The record check found every figure
within 2% of ``runs/signoff.csv``. The own checks passed on both outlines
with the figures of the table above. That commit's reset check ran on the
RTL only, and make ran without ``-j``, since the flow's make under
``-j2`` stopped after its first step until commit 0d6dbc1.

On a new machine
----------------

``make signoff`` in a fresh clone of commit 83bad20, on a new machine with
an empty build folder, rebuilt both outlines in 80 minutes (runs 026 and
027). Every figure equalled those of runs 024 and 025, the record check
passed, and the own checks passed on both outlines, the four-state reset
simulation on the RTL and both layout netlists included.

Release runs
------------

``signoff run --release`` on the same layouts, from a checkout beside the
locked limits so that the lock check compared them, passed on both
outlines (runs 028 and 029)::

    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS qujing-base_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qujing-rev2_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants check drew the same survivors as before (27 of 30, 18 of 20).
The first attempt ran both outlines at once, and the base run was ended by
the kernel's out-of-memory killer on this 47 GB machine. Release runs are
now made one outline at a time.
