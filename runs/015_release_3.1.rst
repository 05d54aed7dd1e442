Release 3.1: register reset at a copy edge
==========================================

Release 3.1 changes the register port so that a register reset asserted
close to the ``clk_reg`` edge that copies a snapshot or a status word can no
longer raise the acknowledge over a copy that was not made. It is a new
layout of both outlines from the new netlist, with the period, pins, pin
order and die of release 3.0. Figures on macro paths, power and IR drop rest
on typical-only macro views and are estimates.

The race
--------

In release 3.0 the synchronized register reset ``reg_rst_n``, which the reset
synchronizer clears asynchronously, was a combinational term of
``snapshot_load`` and ``status_load`` and the synchronous reset of
``snapshot_ack``, ``status_ack`` and ``status_apply``. These are separate
paths from one asynchronous net to one edge. A reset that reaches the load
enable before the copy edge and the acknowledge after it leaves the copy
unmade and raises the acknowledge for a whole ``clk_reg`` cycle. The core
then captures the snapshot of the report before (or a mix of bits) and
searches with settings never programmed together, with no flag, and on the
status side it drops a transfer that was never copied. A zero-delay
simulation never shows this, because every flop takes the reset at the same
edge.

The race bench (``tb/qujing_reset_race_tb.sv``, ``make check-reset-race``)
makes the layout's case: it asserts ``rst_reg_n`` 0.1, 1 and 4 ns before the
copy edge and forces the acknowledge high for that cycle, as a flop that
takes the reset one edge late would be. On the release 3.0 port::

   BENCH FAIL at 15437.567 ns: snapshot acknowledge rose at an edge that made no copy
   BENCH FAIL at 16055.040 ns: reset 0.1 ns before the snapshot copy: report ran with the settings of the report before
   BENCH FAIL at 21085.339 ns: status acknowledge rose at an edge that made no copy

Five acknowledges rose without a copy and three reports ran with the
settings of the report before.

The mend
--------

A first version took the whole register domain's synchronous reset from one
registered copy of ``reg_rst_n`` (``in_reset``), acknowledges included.
The locked bench failed it in ``test=snapshot_sweep,seed=7``::

   BENCH FAIL at 14523.664 ns: reg reset before the snapshot copy: report should run on the defaults

A reset a quarter cycle before the copy edge must stop that copy, and a
registered reset acts one edge later. In the version kept (commit 405fa7c)
the registers, both load enables and ``status_apply`` take ``in_reset``, so
nothing that loads data has an asynchronous term, and the two acknowledges
take ``in_reset`` and ``reg_rst_n`` both. The direct term can only withhold
an acknowledge, and every edge at which an acknowledge rises loads its
copy. Both acknowledges stay scan flops. The core side was checked for the
same pattern: the held status word loads on ``status_launch``, which has no
reset term, so a core reset at the launch edge gives no request or a
request over a whole word.

.. list-table:: Register reset at a copy edge (race bench, seeds 1 and 2)
   :header-rows: 1

   * - port
     - acknowledges without a copy
     - snapshot reports
     - status after the reset
   * - release 3.0
     - 5 (fail)
     - 3 of 3 with the settings of the report before (fail)
     - reset values
   * - release 3.1
     - 0
     - 3 of 3 as programmed
     - reset values (copied, then cleared with the registers)

The locked bench passes all 16 runs on the 3.1 RTL. In
``test=snapshot_sweep`` a reset 0 or 1 ``reg_clk`` cycles after the start
gives the defaults and 2 to 9 cycles the programmed settings, and in the
status sweep a reset 0 to 2 cycles after ``rpt_done`` lets the status arrive
after the reset, as on the 3.0 RTL. The mutation check gives the same three
survivors as on 3.0.

Layout and sign-off
-------------------

The record run, ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of 405fa7c (runs 104 and 105), built the new netlist (60,943 cells, 12,830 registers) and both
layouts. Base failed the clock slew check at TT, which no earlier layout
had::

   FAIL  clocks       14 of 16 items passed, 2786 s
         fail slew/func/TT: 73.196 ps (at most 60), u_gram_ingest.port_data[100]$_DFF_P_/CLK; 28 of 12830 pins over

The 28 pins are one cluster of the Gram port bank, 128 registers behind one
synthesis gate. The tree keeps ``BUFx2`` behind the synthesis gates for
their banks of five or six registers, and under this gate the builder
stopped one level short in base and left a ``BUFx2``
(``clkbuf_4_9__f__014241_``) driving 30 loads. In rev2 the same bank has
four such buffers, the largest with 20 loads at 47.4 ps. Commit bc3126e
makes the ECO stage swap any clock ``BUFx2`` with more than 20 loads for a
``BUFx4f``. On base it swaps that one buffer, and the bank's slew at TT on
the flow's extraction falls from 73.5 to 39.8 ps. Everything else of the
first run that had finished passed (49 checks of the two outlines). The run
was stopped, the clone updated to bc3126e, and the same make redid both
ECOs, both sign-offs and the own checks, reusing synthesis to routing by
content (runs 106 and 107).

Base's slew at TT on the sign-off extraction is 39.8 ps after the swap, and
rev2's worst is the 20-load buffer at 47.4 ps. Both sign-offs passed, with
29 checks each, and every own check passed in both outlines. Base's two
misses of release 3.0 are gone on the new layouts: its hold buffers fell
from 2,839 to 2,281, and no stage log warns of a set or reset net. The tree
and the repairs are those of 3.0, and the change to the netlist is one
register and the rewired reset terms of the register port, so the drop in
hold buffers comes with the new placement and was not traced further.

.. list-table:: Record runs of release 3.0 (094, 095) and 3.1 (106, 107), base / rev2
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1
   * - synthesis cells (sign-off count)
     - 60,543
     - 60,927
   * - setup at SS
     - +31.5 / +32.7 ps
     - +35.1 / +25.0 ps
   * - hold at FF
     - +13.3 / +11.7 ps
     - +13.9 / +14.2 ps
   * - clock slew at TT (limit 60 ps)
     - passed
     - 39.8 / 47.4 ps
   * - clock skew at sign-off
     - 40.2 / 82.2 ps
     - 60.5 / 54.9 ps
   * - port register window (limit 45.2 ps)
     - 19.1 / 17.2 ps
     - 36.7 / 28.3 ps
   * - power at the workload (estimate)
     - 58.05 / 57.69 mW
     - 57.70 / 57.94 mW
   * - clock power
     - 7.510 / 7.313 mW
     - 7.294 / 7.318 mW
   * - static IR drop, worst rail (estimate)
     - 1.36 / 0.97%
     - 1.06 / 1.16%
   * - placed standard cells
     - 73,406 / 72,046
     - 72,712 / 72,210
   * - hold buffers (limits 2,600 and 2,650)
     - 2,839 (fail) / 2,363
     - 2,281 / 2,165
   * - coupling warnings
     - one at base's placement (fail) / none
     - none / none
   * - routed utilization
     - 52.1 / 54.2%
     - 51.9 / 54.1%
   * - placed setup and behind the core reset synchronizer
     - +53.8 and +174.0 / +32.0 and +309.9 ps
     - +47.9 and +171.3 / +55.1 and +137.9 ps
   * - idle cell power
     - 3.7 / 3.6%
     - 3.9 / 3.9%
   * - gated flops
     - 97.7%
     - 98.9%

Hand-off
--------

``make handoff`` on the two layouts of runs 106 and 107 (runs 108 and 109)
passes in both outlines. The abstracts equal release 1.1's in die, pins and
supply pins, and rev2's pins equal base's. The top's port slacks lie within
8.52 ps of the block's in base (hold of ``rpt_ready`` at SS) and 3.26 ps in
rev2 (setup of ``scan_out[10]`` at SS in mode ``shift``), against 10 ps.
``make pin-table`` on the new layouts leaves ``doc/pins.rst`` unchanged.

``make signoff-983`` times the two layouts at 983.04 MHz with the standard
configurations (runs 110 and 111, SIGNOFF PARTIAL, 8 timing checks passed
in each): setup +148.2 and +138.0 ps at SS, hold +13.9 and +14.2 ps at FF
(3.0: +144.5 and +145.7 ps, +13.3 and +11.7 ps).

Not run or not checked
----------------------

- No release run of 3.1 (``--release`` beside the lock, from an empty build
  folder) has been made.
- Runs 106 and 107 reused the synthesis and layouts of runs 104 and 105 in
  the same clone, and did not start from an empty build folder.
- The port register window roughly doubled in both outlines. It stays
  within its limit, and its cause was not traced.
- Memory was not sampled in these runs.

CI (``.ci/run`` in a fresh clone of 1b13e97, empty HOME, bare environment)
passed 10 of 10 steps in 27.0 minutes, with the rev2 hand-off running on
one core beside it. The race bench passed in ``ci-checks`` and failed, as
expected, on the patched 3.0 port in ``check-scripts-selftest``.
