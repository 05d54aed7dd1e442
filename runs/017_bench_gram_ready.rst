The design's bench at revision 3.1 of the gram_ready rule
=========================================================

The design's bench (``tb/qujing_tb.sv``) was taken from the corrected
locked copy at commit 69a1b2e. It now follows the interface specification
(First usable cycle, row ``gram_valid``): ``gram_ready`` rises at the third
or fourth edge after the edge that samples a start, and at the fourth after
an idle gap. The copy before it wanted the third edge for a start taken
while one report was open, had shown no word and began 100 or more cycles
before; that rule made the one listed miss of ``make check-lanes``
(``+test=random +seed=11`` at 4 lanes) and the 13 failures of run 113
(record ``016_lanes_and_pivots.rst``). ``tb/pending`` is empty. No RTL,
constraint or layout changed, so release 3.1 (build commit bc3126e), its
layouts and its sign-off record stand.

Run 115: CI
-----------

``.ci/run`` in a fresh clone of 69a1b2e, with an empty HOME, a bare
environment (``env -i PATH HOME TERM``) and an empty build folder, nothing
else running: 10 of 10 steps passed in 1,188 s (19.8 minutes). From its
log::

   PASS  bench        16 of 16 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 279 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   BENCH PASS: vectors +set=pivots +seed=1 LANES=2
   BENCH PASS: vectors +set=pivots +seed=2 LANES=2
   check-lanes, LANES 3 4 5 6: 48 of 48 runs pass, 0 listed misses, 0 failures, 0 could not run
   PASS check-lanes

The mutation check caught 28 of 30 mutants (93.3%) and 19 of 20 control
mutants (95.0%), 86.7% and 85.0% by the design's bench alone, with the same
three survivors as run 112
(``cholesky_update.sv:652``, ``sram_128x64.sv:38``,
``projection_array.sv:180``). The self-test still sees ``check-lanes``
fail on a listed run that passes (``tests/cases/lanes_pending_stale.txt``)
and on a missing pending file. The early sign-off runs on both placements
passed their 5 checks, and the three equivalence proofs (synthesis and
both outlines' netlists) ended EQUIVALENT.

Run 116: the seeds of run 113 again
-----------------------------------

The 1,060 runs of run 113 were made again at 69a1b2e with ``make sim-bench``
and ``SIM_LANES``, one thread each, 14 at a time on cores 0 to 13, in
185 s:

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - lanes
     - tests
     - seeds
     - runs passing
   * - 2
     - ``random``
     - 61 to 400
     - 340 of 340
   * - 2 to 6
     - ``random``, ``stalls``, ``starts``
     - 13 to 60
     - 720 of 720

Not run or not checked
----------------------

- No sign-off, record or release run was made, since no input of the
  layouts changed. The sign-off command's bench and mutation checks ran in
  CI only (``--only lock,design,bench,coverage,mutants``).
- The release run of 3.1 is still not made.
