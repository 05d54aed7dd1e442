Release 1.1 bench on the 1.0 and 1.1 sources
=============================================

Revision 1.1 of the interface specification sets FRAMING only for a
``gram_last`` inside one of the first 20 matrices, and the ID register reads
version 2 (interface specification, Revisions). Release 1.0 set FRAMING as
well as OVERFLOW when ``gram_last`` fell inside a 21st matrix that is
dropped, and its 1.0 bench had no report of that kind, so it passed either
way. ``eco/release_1.1.patch`` (commit e566629) changes one line in each of
``gram_ingest.sv`` and ``register_port.sv``. It adds to the bench's framing
run a report of 20 matrices and part of a 21st, cut after 1 to 15 of its
beats, that expects OVERFLOW alone, and it makes every ID read expect
version 2. The vectors are not changed, because the model does not model
flags or ID.

.. code-block:: text

   -      framing_event <= beat_take & beat_last & (beat_index != 4'd15);
   +      framing_event <= beat_store & beat_last & (beat_index != 4'd15);
   -  localparam logic [7:0] VERSION = 8'd1;
   +  localparam logic [7:0] VERSION = 8'd2;

Runs
----

All runs were made on one core. ``make check-eco1-bench`` and ``make
check-eco1-bench-netlist`` ran in a clean clone of commit e566629, the
second with the 1.0 netlist of ``build/flow/synth`` and with the 1.1
netlist that ``make synth-eco1`` built in that clone. ``signoff run
signoff/qujing_eco1.toml --only lock,design,bench`` ran in the working
checkout at commit 573f147, whose patch and make files are those of
e566629. The simulator ran ``test=framing +seed=9``, which cut the 21st
matrix after 13 beats, and ``test=random +seed=1``, which holds the ID
reads.

.. list-table:: The 1.1 bench
   :header-rows: 1

   * - run
     - 1.0 RTL
     - 1.0 netlist
     - 1.1 RTL
     - 1.1 netlist
   * - ``test=framing +seed=9``
     - fail, STATUS after the cut report
     - fail, STATUS after the cut report
     - pass
     - pass
   * - ``test=random +seed=1``
     - fail, ID
     - fail, ID
     - pass
     - pass
   * - the 12 runs of ``design.json`` (sign-off command)
     - not run
     - not run
     - pass, 3.5 s of simulation
     - not run

The same lines failed on the RTL and on the netlist of 1.0:

.. code-block:: text

   BENCH FAIL at 40370.647 ns: register 08 reads 0000000c, expected 00000008 (mask ffffffff)
   BENCH FAIL at 40696.167 ns: register 08 reads 0000000c, expected 00000008 (mask ffffffff)
   BENCH FAIL at 40858.927 ns: register 08 reads 00000004, expected 00000000 (mask ffffffff)

   BENCH FAIL at 252.059 ns: ID reads 00000102
   BENCH FAIL at 1716.899 ns: ID reads 00000102

The first framing line is the STATUS read after the cut report, with
FRAMING (bit 2) set beside OVERFLOW (bit 3). The second is the read after
a write of 0, and the third the read after OVERFLOW alone was cleared.
The report that follows, a lone ``gram_last`` beat, expects FRAMING and
COUNT_MISMATCH and passed. ``check-eco1-bench`` requires the first failing
line of each 1.0 run to be the STATUS or ID line above. It failed when the
1.0 RTL was given as the 1.1 sources, and when it was told to expect the ID
line in the framing run. ``eco1-sources`` refused a patch with one changed
context line (the hunk failed) and a patch that also changed a vector
file, since the bench reads its vectors from ``tests/cases`` of the
checkout.

The sign-off command's bench check gave ``PASS bench 16 of 16 items
passed``, with ``test=framing,seed=9`` at 0.09 s. The CI step
``ci-eco1-bench`` took 55 s on one core, most of it in compiling the
bench, and 70 s in a second run while other builds ran.

Synthesis of 1.1
----------------

``make synth-eco1 CPUS=14 THREADS=7`` took 19 s. The 1.0 RTL, synthesized
again with the same settings, gave a netlist equal to
``build/flow/synth/qujing.v`` byte for byte, and two syntheses of 1.1 were
also equal. The 1.1 netlist has the same 12,829 registers under the same
names, 1,578 clock gates and 16 macros, but its logic is mapped afresh
throughout. Its timing estimate is not used, because the 1.1 layouts are
the 1.0 layouts changed in metal, and this netlist is only the reference
of their equivalence.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells
     - 56,981
     - 57,042
   * - standard-cell area
     - 8,952.9 um2
     - 8,959.8 um2
   * - worst slack, ideal clocks, before repair
     - -148.0 ps
     - -237.0 ps
   * - estimate of the layout (FLOW-040)
     - met by 13 ps
     - met by 21 ps

In the 1.0 netlist the change touches three register inputs:

- ``u_gram_ingest.framing_event``: its D (``_039479_``, from an OA211 that
  also holds the synchronous clear) must be ANDed with the inverse of
  ``dropping``, the AND5 of the ``matrix_index`` flops (``_019635_``),
  which already feeds ``overflow_event``.
- ``u_register_port.reg_rdata[8]``: the address 0 decode (``_040573_``,
  an AND3 of the ``addr_q`` flops) leaves the OR4 of its read value and
  that input is tied low.
- ``u_register_port.reg_rdata[9]``: the same decode is ORed into its read
  value, ahead of the load mux (AO32 input A1).

Not run or not checked
----------------------

Coverage, mutants and the netlist checks of the sign-off command were not
run on 1.1. The 1.1 netlist ran only the two runs above in the simulator,
and its equivalence with the patched RTL was not proved here. Each seed
cuts the 21st matrix at one place, so one run tests one of the 15.
