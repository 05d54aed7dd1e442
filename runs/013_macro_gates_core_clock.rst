Release 2.0: macro gates on the core clock
==========================================

The first build of release 2.0 (commit 36af40f, record 012) clocked each
macro gate from its unit's gated clock. The stacks and report buffer 0 had
already hung on their unit's root-gate output in release 1.1, so the
macro gate's 26 to 31 ps came straight off their lead over the unit's
registers, and Gram banks 0 to 3 lost most of theirs too. Their inputs
then took the hold buffers that left base at 2,799 and rev2 at 3,550,
against 2,789 and 3,419 in release 1.1 (design review G2).

Commit 6154f0a gives each wrapper's gate the core clock, with the enable
of the unit's root gate ANDed into the access. A macro sees exactly the
edges it saw before: the gating bench on the RTL counts the same edges at
every macro, and the netlist is proved equivalent to the RTL. The gate now
stands beside the root gate in the clock's structure instead of after it,
so the tree stage can hang it on any branch of the core clock's trunk.

Tree stage
----------

``flow/cts_prepare.tcl`` tells the macro gates apart from the root gates
before the tree is built, and records for each macro the root gate's
output that clocks its wrapper's registers. ``flow/cts_done.tcl`` hangs
the gate on a branch of the core clock ahead of the root gates. Five
searches were laid out from the working tree:

.. list-table:: Branch searches, hold buffers after the ECO (base, rev2)
   :header-rows: 1

   * - search
     - result
   * - unit's clock or trunk, nearest early branches, 50 ps at both corners
       (commit aa3103f)
     - 2,195 and 3,018, but 12 gates in base and 5 in rev2 were hung on
       the unit's clock. Sign-off equivalence failed on them: the root gate
       ahead of the macro gate gives the same edges but is not the
       netlist's clock. The run was stopped.
   * - trunk only, nearest branches
     - 5,272 and 6,193. The trunk's branches near the far macros feed the
       core clock's port registers and come as late as the unit's
       registers, so the Gram banks were 35 to 100 ps late.
   * - trunk only, early branches, 50 ps at both corners
     - 1,939 and 4,258. Rev2's Gram banks 0 to 3 and stacks reached about
       50 ps at SS but only -9 to 12 ps at FF, and took 100 to 240 buffers
       each.
   * - trunk only, early branches, 35 ps at FF and at most 110 ps at SS
       (commit fd3d412)
     - 2,070 and 3,389, but rev2 failed the sign-off port skew check
       (rpt_data registers 51.7 ps after the mean, limit 50.9 ps). The
       wires to the gates loaded the trunk nets that feed the root gates:
       the projection root gate shared its net with 9 macro gates and the
       report assembly's with 2, so those units came late, and 75 port
       registers of the report assembly had to be moved up their branch.
   * - the same, with a tap buffer beside the branch's driver taking the
       wire to each gate (commits c55ae35 and b0c6afe)
     - 2,060 and 2,113

A branch of the trunk shares little of its path with the unit's registers,
which leave the trunk at the root gates, so the derates of sign-off take
more of the lead than the placement estimate shows. The committed search
aims the lead at the fast corner, where hold is tight, and limits it at
the slow corner, where it is taken from the setup of the macro inputs.
Setup after the ECO is +22.1 ps in base and +26.2 ps in rev2 on the flow's
extraction. Only sign-off's slack is given in the README.

.. list-table:: Macro clock lead at the tree stage (ps, SS and FF, placement parasitics)
   :header-rows: 1

   * - macros
     - base, first build
     - base
     - rev2, first build
     - rev2
   * - Gram banks 0 to 3
     - 5.9 to 12.0, -6.0 to -3.8
     - 95.0 to 105.2, 32.0 to 36.3
     - 7.0 to 11.8, -7.0 to -4.5
     - 89.1 to 105.1, 32.7 to 38.1
   * - Gram banks 4 to 7
     - 30.3 to 38.4, 16.5 to 20.3
     - 64.1 to 80.9, 25.0 to 39.0
     - 35.7 to 40.0, 18.9 to 21.1
     - 72.5 to 89.0, 36.0 to 41.5
   * - gain tables
     - 70.6 to 71.2, 15.8 to 16.2
     - 100.5 to 114.5, 23.8 to 31.5
     - 58.7 to 60.2, 7.7 to 8.0
     - 115.7 to 117.0, 33.6 to 34.2
   * - stacks
     - 11.0 to 22.5, -22.0 to -12.7
     - 85.4 to 105.5, 15.3 to 28.3
     - -0.9 to 17.4, -19.8 to -11.8
     - 74.8 to 118.2, 7.1 to 26.1
   * - report buffers
     - 40.3 to 41.8, 18.6 to 19.9
     - 68.3 to 91.7, 31.4 to 42.4
     - 62.9 to 64.6, 30.9 to 32.4
     - 63.5 to 86.8, 30.5 to 41.3

Hold repair
-----------

.. list-table:: Hold buffers by the pin they serve (``make report-hold-buffers``)
   :header-rows: 1

   * - class
     - base 1.1
     - base, first build
     - base
     - rev2 1.1
     - rev2, first build
     - rev2
   * - scan input of a flop
     - 264
     - 302
     - 365
     - 249
     - 291
     - 243
   * - data or reset pin of a flop
     - 1,672
     - 675
     - 1,349
     - 1,716
     - 1,090
     - 1,213
   * - macro input
     - 367
     - 1,019
     - 34
     - 914
     - 1,246
     - 281
   * - output port
     - 0
     - 49
     - 0
     - 18
     - 0
     - 0
   * - other logic
     - 486
     - 754
     - 312
     - 522
     - 923
     - 376
   * - total (target: at most 1.1's)
     - 2,789
     - 2,799
     - 2,060
     - 3,419
     - 3,550
     - 2,113

The macro inputs take 34 buffers in base and 281 in rev2, where three of
the stacks reach only 7.1 to 15.8 ps at FF, since no early branch of the
trunk lies near them. The data and reset pins of flops took more than in the first
build, but fewer than in release 1.1.

check-macro-clocks
------------------

``make check-macro-clocks`` now also holds each macro gate's clock to the
core clock port through buffers, and its enable to the registers and
ports of ``ce_in`` plus one root gate's enable register, compared by their
cones. Timing repair had merged bank 2's AND into its access logic (an
OA21) in one base layout, which a structural match of the AND refused. The
check fails on the base layout of the first search above (12 macros) and
on the layout of commit 36af40f (every macro).

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record`` in the working tree at commit
b0c6afe gave SIGNOFF PASS on both outlines (runs 054 and 055), with the
equivalence check passing on every register and macro pin.

.. list-table:: Sign-off figures, first build (runs 048 and 049) and this build
   :header-rows: 1

   * - figure
     - base, first build
     - base
     - rev2, first build
     - rev2
   * - setup at SS
     - +34.4 ps
     - +37.3 ps
     - +30.3 ps
     - +35.9 ps
   * - hold at FF
     - +15.1 ps
     - +13.4 ps
     - +14.4 ps
     - +11.7 ps
   * - clock skew
     - 37.8 ps
     - 50.2 ps
     - 84.1 ps
     - 47.5 ps
   * - ``power_mw``
     - 52.25 mW
     - 51.87 mW
     - 51.94 mW
     - 52.48 mW
   * - standard cells (target 18.8 and 19.2 mW)
     - 18.59 mW
     - 18.20 mW
     - 18.28 mW
     - 18.81 mW
   * - ``clock_power_mw`` (target 7.26 and 7.68 mW)
     - 7.334 mW
     - 6.912 mW
     - 6.778 mW
     - 7.456 mW
   * - tree buffers
     - 2,405
     - 2,270
     - 2,279
     - 2,309
   * - static IR drop
     - 0.84%
     - 1.52%
     - 1.18%
     - 1.94%

The clock tree builder gave base 2,270 buffers in place of 2,405, 524 of
them leaf buffers in place of 652, which is most of base's fall in clock
power. The 16 tap buffers and macro clock buffers together draw 0.226 mW.
The IR drop rose in both outlines, and its worst point is now a tap
buffer: the 16 taps stand together beside the trunk drivers near the
clock entry, switch every cycle and drive the long wires to the gates.
Rev2's 1.94% is close to the 2% limit.

With that record committed (commit 7f9dc61), ``make -j2 signoff-base
signoff-rev2 SIGNOFF_FLAGS=--release`` on the same layouts gave SIGNOFF
PASS on both with the release bars, 30 checks passed each, the record
check among them (runs 058 and 059). Every own check of the record run's
make passed on both layouts, and ``tb/pending`` is empty.

Not checked
-----------

- The leads come from the tree stage's placement estimate, not from
  sign-off.
- The five searches were laid out once each. No search was repeated on a
  second placement.
- The taps were not spread to lower the IR drop.
- The release runs used the working tree that built the record, not a
  fresh clone.
