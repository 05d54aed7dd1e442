Two faults that passed CI: other lane counts and the pivot vectors
==================================================================

Two one-line faults in the RTL passed every test in CI at commit 8be5906.
This record gives the tests added for them (commit e2820fd) and what those
tests found. No RTL changed, so release 3.1 (build commit bc3126e), its
layouts and its sign-off record stand as they were.

The faults
----------

1. ``rtl/projection_array.sv`` line 798, ``out_re[low_index - 3'd1]`` for
   ``out_re[low_index + 3'd1]``. The line lies in the sum that splits the
   lanes between two outputs, which the RTL builds at 3, 5 and 6 lanes, and
   only at 6 lanes does the second output end within the cycle. The design,
   its bench and the sign-off command's mutation check are all at 2 lanes.
2. ``rtl/cholesky_update.sv`` line 270, ``parent_entry[160:145]`` for
   ``[161:145]``. The field is the reciprocal of ``d_2`` in the candidate
   stack entry. Its top bit is set only where the mantissa of ``d_2`` is
   0x8000 (reciprocal 0x10000), and only a rank-4 node at level 4 reads it,
   since the divider rewrites the field for a level-2 parent. No locked
   vector set has such a ``d_2`` on a precoder whose result shows it.

The tests
---------

- ``make check-lanes`` (``scripts/lanes_check.py``,
  ``tb/qujing_lanes_tb.sv``) makes the 12 runs of ``design.json`` with the
  design built at 3, 4, 5 and 6 lanes, on the RTL. A failing run must be
  listed in ``tb/pending``, and a listed run must fail.
- ``make check-vectors`` (``tb/qujing_vectors_tb.sv``) runs the new set
  ``pivots`` through the ports at two ``reg_clk`` phases. Its five
  rank-4 winners have ``d_2`` at ``2^13`` to ``2^17``, and the generator
  keeps a matrix only if the winner's capacity changes when the fourth row
  takes the reciprocal of ``d_2`` in 16 bits.
- ``make check-scripts-selftest`` applies each fault as a patch
  (``tests/cases/*.patch``) and expects its check to fail.

Run 114 applied each fault at e2820fd, on one core. With fault 1,
``check-lanes`` at 6 lanes failed all 12 runs on their first word, whose
capacity field is unknown::

   FAIL LANES=6 +test=random +seed=1: BENCH FAIL at 6502.984 ns: report word 0: got 00000040xxxx0020, expected 000009c06b9810a0 (nodes at most)
   FAIL LANES=6 +test=workload: BENCH FAIL at 39163.478 ns: report word 0: got 000009c0xxxx0020, expected 000009c01af95a60
   check-lanes, LANES 6: 0 of 12 runs pass, 0 listed misses, 12 failures, 0 could not run

With fault 2, the vector bench failed every word of ``pivots`` in its
capacity field (bits 33 to 16)::

   BENCH FAIL at 11965.344 ns: report word 000004d4536f4ae0 last 1, expected 000009c050414ae0 last 1 (nodes at most)
   BENCH FAIL at 35101.416 ns: report word 000009c081e56de0 last 1, expected 000009c07f3e6de0 last 1
   BENCH FAIL at 48519.488 ns: report word 00000548affc4be0 last 1, expected 000009c0a5344be0 last 1 (nodes at most)
   BENCH FAIL at 71657.368 ns: report word 000009c0f7e122e0 last 1, expected 000009c0f00822e0 last 1
   BENCH FAIL at 83759.216 ns: report word 000004c11da66ce0 last 1, expected 000009c11bea6ce0 last 1 (nodes at most)

A trial set of three rank-3 matrices built in the same way (not kept)
passed on the RTL with fault 2, as the divider's rewrite of the field
implies.

The miss at 4 lanes
-------------------

On the RTL as it stands, ``check-lanes`` passes 47 of its 48 runs. The
48th, ``+test=random +seed=11`` at 4 lanes, fails::

   BENCH FAIL at 152663.352 ns: gram_ready not high at edge 3 after rpt_start

The bench wants ``gram_ready`` at the third edge after a start that is
taken while one report is open, has shown no word and began at least 100
cycles before. The design keeps the ingest clock gate open while
``search_busy`` is high. Here the start is sampled 3 cycles after the open
report's search ended and 2 cycles before its first word, the gate has
closed, and ``gram_ready`` rises at the fourth edge. The interface
specification (First usable cycle) allows the third or the fourth edge.
The bench is locked and the RTL is not changed for it, so the run is
listed in ``tb/pending`` as a miss, and ``check-lanes`` passes with it
listed.

Run 113 (``make sim-bench`` with ``SIM_LANES``, 1,060 runs on 14 cores in
2 minutes) looked for the case beyond the check's runs:

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - lanes
     - tests
     - seeds
     - runs failing, all on ``gram_ready`` at edge 3
   * - 2
     - ``random``
     - 61 to 400
     - 10 of 340 (seeds 62, 85, 93, 125, 225, 247, 274, 325, 348, 384)
   * - 2 to 6
     - ``random``, ``stalls``, ``starts``
     - 13 to 60
     - 3 of 720 (3 lanes seed 47, 4 lanes seed 38, 6 lanes seed 33, all
       ``random``)

All 13, probed for the state of the search at the start, had the start
sampled 0 to 3 cycles after a search ended and before its report's first
word. The case is therefore not a property of other lane counts: the 12
runs of ``design.json`` at 2 lanes simply do not meet it.

Not run or not checked
----------------------

- The sign-off command's mutation check runs neither new check: it
  flattens the 2-lane RTL and runs the benches that ``design.json`` names.
  ``design.json`` is unchanged.
- The new checks run on the RTL only, not on the netlists.
- No sign-off, record or release run was made, since no input of the
  layouts changed.
