=============
Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it. Each finding below
gives the case that failed, its severity, the change made or the reason
for none, and the testbench run or flow run that covers it. Testbench runs
are named by their arguments, as the sign-off command names them. Rows C1
to C3 are cases found later, while the interface was specified.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A rank-2 candidate needs the cross term ``rho w_1^H G w_2`` (8
       multiply-accumulates, 24 at level 4), and no unit formed it. The
       four-cycle co-phase step only had room for the gains.
     - serious
     - The lanes form ``A_kj`` for the tied co-phase and ``A_kk`` comes
       from the beam-gain table. A level-k node costs
       ``(64 + 8(k - 1)) / LANES`` cycles, and an unpruned matrix is 624
       nodes, 12,032 cycles at four lanes and 24,064 at two.
     - Model self-test and the node and cycle tables of the specification.
       ``test=workload`` (node-cost goal), ``test=random,seed=1``,
       ``test=random,seed=11`` and ``test=ties,seed=12`` (ranks 2 to 4
       against the exhaustive model).
   * - R2
     - With ``rpt_ready`` sampled into a flop, a word shown as ready falls
       is lost and a word shown as it returns is taken twice.
     - serious
     - ``rpt_ready`` drives the load enable of the south output register
       directly, the one port without a flop (about 470 ps).
     - ``test=stalls,seed=3`` with random ready stalls, every word checked
       once and in order.
   * - R3
     - After an idle gap the ingest clock gate was still closed while
       ``gram_ready`` was 1, so the first two beats of the next report were
       taken and lost.
     - serious
     - ``gram_ready`` is 1 only while a report is open and the ingest gate
       is already open, and falls before the gate closes.
     - ``test=stalls,seed=3``: a report after an idle gap and back-to-back
       reports, each matrix compared whole.
   * - R4
     - A ``reg_clk`` reset in the middle of a toggle handshake cleared the
       request on both sides, so the report never started or its snapshot
       mixed old and default bits.
     - serious
     - Four-phase level handshake. Each reset clears only its own half,
       and a request still pending is answered after the reset with the
       defaults.
     - ``test=snapshot_sweep,seed=7`` (reset at every ``reg_clk`` cycle of
       the snapshot and of a status transfer), ``test=both_resets,seed=8``.
   * - R5
     - The kit's only flop with a clear has no scan pins, so control flops
       with an asynchronous reset would stay out of the chains.
     - serious
     - Control logic takes the synchronized reset synchronously. Only the
       reset synchronizers and the four port flops with asynchronous clear
       are outside the chains.
     - Scan shift simulation through every chain, with the non-scan flops
       counted against the list in the specification.
   * - R6
     - The 56% ceiling of rev2 (about 8,100 um2 of cells) was mostly used
       up by scan swap, taps and macro hold buffers that the base figure
       left out.
     - serious
     - The starting figure counts scan flops and taps. The macros are
       clocked about 50 ps early instead of taking hold buffers. Both
       outlines are reported at every stage.
     - Utilization check on both outlines at placement in CI and on every
       routed run.
   * - R7
     - A two-word buffer a bank cannot take one beat a cycle, because
       beats ``2r`` and ``2r + 1`` carry four words for bank ``r``, which
       writes one a cycle.
     - minor
     - A four-word buffer a bank. The worst-case ingest rate with array
       reads is specified.
     - ``test=stalls,seed=3`` with ``gram_valid`` held high through whole
       matrices while the array reads, cycles counted.
   * - R8
     - A ``rpt_start`` in the first cycle after a core reset, or a third
       start while two reports are open, was dropped without a sign.
     - minor
     - The first cycle at which a start is taken is specified, and a
       refused start sets the sticky flag START_REFUSED.
     - ``test=starts,seed=4``, ``test=core_reset,seed=5``
   * - R9
     - The setup budget assumed a fast flop. The scan flop's clock to
       output and setup take 133 to 158 ps at SS.
     - minor
     - A stage holds about 760 ps of logic and wire.
     - Worst paths at SS of the first placed run, recorded in runs/.
   * - R10
     - Beams one group apart share parity, so the even and odd split of
       the beam-gain table never gives a parallel read for the bound.
     - minor
     - The largest gain a group and co-phase is kept in registers after
       the pre-pass.
     - Model self-test (bound never below a descendant).
       ``test=extremes,seed=2``, ``test=ties,seed=12`` and the random runs
       (pruned results equal to the exhaustive model).
   * - R11
     - Port budgets were said to lose the clock insertion delay.
     - not taken
     - Port delays count from the mean clock arrival at the registers, so
       insertion delay does not come out of them.
     - Port slack of the first clock-tree run in both modes.
   * - R12
     - ``fakeram7_128x64`` was said to have a simulation model in the kit.
     - not taken
     - The kit has its LEF and a typical Liberty view, but its simulation
       model is an empty stub, so the project writes one.
     - Every testbench run uses the project model.
   * - C1
     - A root clock gate that closes while its domain is in reset leaves
       the synchronously reset flops behind it uncleared.
     - serious
     - Every root gate is forced open while its synchronized reset is
       asserted and for 4 cycles after release.
     - ``test=both_resets,seed=8`` from a random start state, and the
       four-state reset simulation.
   * - C2
     - After a core reset the estimator still sends the rest of the
       abandoned Gram report, which the block takes as the start of the
       next report.
     - serious
     - The interface specifies that the estimator discards its partial
       report, and the encoder its partial results, before the next
       ``rpt_start``. The testbench drivers follow that rule.
     - ``test=core_reset,seed=5``
   * - C3
     - The matrix count register and ``gram_last`` disagree, so ingest
       either waits for beats that never come or takes the next report's
       beats.
     - serious
     - ``gram_last`` alone ends ingest. A count that differs from the
       matrices received sets the sticky flag COUNT_MISMATCH, and the
       MATRICES register reports how many were received.
     - ``test=framing,seed=9``
