=============
Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it. Rows R1 to R12 are its
findings. Rows C1 to C3 are cases found later, while the interface was
specified, and rows C4 to C7 cases found in the routed layouts and the
bench before release. Rows E1 to E7 are the hazards of the release 1.1
metal-only ECO and the findings of the release 1.0 review. Rows G1 to G4
are the findings of the review of the release 2.0 macro clock gates, which
a reviewer with no part in the plan worked through against the
requirements and the specification. Rows P1 to P5 are the findings on the
definition of release 2.0, and rows E8 to E10 those of the release 1.1
review. All were reviewed the same way. Each row gives the case that
failed, its severity, the change made or the reason for none, and the run
that covers it.

Testbench runs are named by their arguments, as the sign-off command runs
them, and all 12 pass on the frozen RTL (commit 11c14a8) and on the
netlists of both routed outlines. Own checks are named by their make
target, and layout runs by their row in ``runs/runs.csv``. A row says so
where its covering run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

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
       nodes, 24,064 array cycles at two lanes.
     - ``python3 model/qujing_model.py selftest`` (node and cycle counts).
       ``+test=workload``: 38.82 cycles a node, goal ratio 1.078 against
       at most 1.10. ``+test=random +seed=1``, ``+test=random +seed=11``,
       ``+test=extremes +seed=2`` and ``+test=ties +seed=12`` check ranks
       2 to 4 against the exhaustive model.
   * - R2
     - With ``rpt_ready`` sampled into a flop, a word shown as ready falls
       is lost and a word shown as it returns is taken twice.
     - serious
     - ``rpt_ready`` drives the load enable of the south output register
       directly, the one port without a flop (about 470 ps).
     - ``+test=stalls +seed=3``: random ``rpt_ready`` stalls and
       ``rpt_ready`` held low for 3,000 cycles, every word checked once and
       in order. Every run checks that ``rpt_data`` and ``rpt_last`` hold
       while ``rpt_valid`` is high and ``rpt_ready`` low.
   * - R3
     - After an idle gap the ingest clock gate was still closed while
       ``gram_ready`` was 1, so the first two beats of the next report were
       taken and lost.
     - serious
     - ``gram_ready`` is 1 only while a report is open and the ingest gate
       is already open, and falls before the gate closes.
     - ``+test=stalls +seed=3``: beats offered 40 cycles before
       ``rpt_start`` after an idle gap, and back-to-back reports, each
       matrix compared whole. Every run checks that ``gram_ready`` is high
       only while a report is open for ingest.
   * - R4
     - A ``reg_clk`` reset in the middle of a toggle handshake cleared the
       request on both sides, so the report never started or its snapshot
       mixed old and default bits.
     - serious
     - Four-phase level handshake. Each reset clears only its own half,
       and a request still pending is answered after the reset with the
       defaults.
     - ``+test=snapshot_sweep +seed=7``: ``rst_reg_n`` at each of 10
       ``reg_clk`` cycles from ``rpt_start`` and from ``rpt_done``.
       ``+test=reg_reset +seed=6`` and ``+test=both_resets +seed=8``.
   * - R5
     - The kit's only flop with a clear has no scan pins, so control flops
       with an asynchronous reset would stay out of the chains.
     - serious
     - Control logic takes the synchronized reset synchronously. Only the
       four reset synchronizer flops and the four port flops with
       asynchronous clear are outside the chains.
     - ``make check-scan`` (shift through every chain) and
       ``make check-floorplan`` (non-scan flops against the list in the
       specification) pass on both routed outlines (record 005): 22
       chains of 305 to 596 flops, 12,821 scan flops and the 8 listed
       flops. On the first placed netlist the shift failed because 689
       inferred clock gates had their test enable tied low, and every
       clock gate now takes ``scan_en``.
   * - R6
     - The 56% ceiling of rev2 (about 8,100 um2 of cells) was mostly used
       up by scan swap, taps and macro hold buffers that the base figure
       left out.
     - serious
     - The starting figure counts scan flops and taps. The macros are
       clocked about 50 ps early instead of taking hold buffers. Both
       outlines are reported at every stage.
     - Runs 012 to 021: rev2 is at 52.3% at the floorplan, 52.9% placed,
       54.6% after the tree and 54.8% routed, against at most 56%.
       ``make check-utilization`` passes on the routed outlines (base
       52.6%, rev2 54.8%).
   * - R7
     - A two-word buffer a bank cannot take one beat a cycle, because
       beats ``2r`` and ``2r + 1`` carry four words for bank ``r``, which
       writes one a cycle.
     - minor
     - A four-word buffer a bank. The worst-case ingest rate with array
       reads is specified.
     - ``+test=stalls +seed=3``: ``gram_valid`` held high through whole
       matrices while the array reads, cycles counted and bounded.
   * - R8
     - A ``rpt_start`` in the first cycle after a core reset, or a third
       start while two reports are open, was dropped without a sign.
     - minor
     - The first cycle at which a start is taken is specified, and a
       refused start sets the sticky flag START_REFUSED.
     - ``+test=starts +seed=4`` (start one edge before and at the first
       usable edge, third start), ``+test=core_reset +seed=5``.
   * - R9
     - The setup budget assumed a fast flop. The scan flop's clock to
       output and setup take 133 to 158 ps at SS.
     - minor
     - A stage holds about 760 ps of logic and wire.
     - Placement at SS, before repair. Commit 66d7bbc missed by 301.8 ps
       in the base outline at 14 endpoints on the stack pointer loop of
       search control, against a limit of 51 ps. With the pointer split
       and its macro address copied beside the stack macros, base meets
       with 24.2 ps and rev2 with 26.0 ps. Routed and signed off, setup
       slack at SS is +47.3 ps (base) and +36.6 ps (rev2), runs 020 and
       021.
   * - R10
     - Beams one group apart share parity, so the even and odd split of
       the beam-gain table never gives a parallel read for the bound.
     - minor
     - The largest gain a group and co-phase is kept in registers after
       the pre-pass.
     - ``python3 model/qujing_model.py selftest`` (pruned result equal to
       the exhaustive one). ``+test=extremes +seed=2``,
       ``+test=ties +seed=12``, ``+test=random +seed=1`` and
       ``+test=random +seed=11`` with pruning on.
   * - R11
     - Port budgets were said to lose the clock insertion delay.
     - not taken
     - Port delays count from the mean clock arrival at the registers, so
       insertion delay does not come out of them.
     - Port budgets from the mean arrival pass sign-off's slack and
       clocks checks in both modes on both routed outlines (runs 020 and
       021), with port skew 48.7 ps (base) and 37.7 ps (rev2).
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
     - ``+test=both_resets +seed=8``: both resets at minimum length at
       time 0 and in mid-traffic, on the RTL and on the netlists of both
       routed outlines. ``make check-reset-x`` (four-state simulation, no
       control output unknown after reset) passes on the frozen RTL and on
       the netlists of both routed outlines.
   * - C2
     - After a core reset the estimator still sends the rest of the
       abandoned Gram report, which the block takes as the start of the
       next report.
     - serious
     - The interface specifies that the estimator discards its partial
       report, and the encoder its partial results, before the next
       ``rpt_start``. The testbench drivers follow that rule.
     - ``+test=core_reset +seed=5``: core reset at minimum length during
       ingest, search and the report stream.
   * - C3
     - The matrix count register and ``gram_last`` disagree, so ingest
       either waits for beats that never come or takes the next report's
       beats.
     - serious
     - ``gram_last`` alone ends ingest. A count that differs from the
       matrices received sets the sticky flag COUNT_MISMATCH, and the
       MATRICES register reports how many were received.
     - ``+test=framing +seed=9``: ``gram_last`` inside a matrix, before
       the programmed count, after 21 matrices and on a lone beat.
       ``+test=extremes +seed=2`` (a report of 2 matrices with a count
       of 20).
   * - C4
     - After the tree, 4,949 endpoints of the base were below the hold
       margin and repair added 6,712 hold buffers, 7,857 in the delivered
       layout, 5,425 of them on scan inputs. The chains were stitched by
       location before the tree, so shift links crossed between clock
       branches whose latencies differ by up to 140 ps.
     - moderate
     - Chains stitched again along the built tree by leaf group and clock
       arrival, registers that take an input port clocked ahead of the
       mean, and a hold margin of 16 ps derived from the placement
       estimate's measured optimism. The classes that remain (port
       registers on late branches, macros, paths between root branches)
       are named with their cause in record *Hold repair at its cause*.
     - Runs 030 and 031: ``make report-hold-buffers`` (scan inputs
       carry 264 hold buffers in base, from 5,425), the scan shift
       simulation through all 22 chains (``make check-scan``), and
       sign-off hold at both corners in both modes.
   * - C5
     - A late functional fix would need new cells placed and the whole
       block routed again, because the layout held no spare cells.
     - minor
     - 35 spare groups (420 cells) at a 45 um pitch in both outlines, with
       the same names, inputs tied low (specification, Spare cells).
     - Runs 030 and 031: the sign-off command's equiv, structure
       and constrained checks accept them, and ``make check-cells`` counts
       them apart.
   * - C6
     - Two survivors of the mutation check cost only power, and one (bank
       2's row flags kept over a core reset) could let stale words reach
       the Gram store. No test saw them.
     - minor
     - A second bench (``tb/qujing_macro_tb.sv``) checks at the macro pins
       that no macro is clocked while the block is idle and that no Gram
       store write follows a core reset before a beat. The three other
       survivors stay argued in ``tb/README.rst``.
     - ``signoff run --only design,bench,coverage,mutants``: 28 of 30 and
       19 of 20 caught, from 27 and 18. Each new check fails on a
       hand-made mutant of a scratch copy of the RTL.
   * - C7
     - In the base layout the router warned at the tree, at global route
       and in the ECO layout that switching neighbours could move the raw
       core reset by 0.67 to 0.78 of the supply ahead of the synchronizer,
       which would reset the whole core domain in mid-report. The
       synchronizer's stages lay 100 um apart and its raw reset ran
       240 um.
     - serious
     - Both reset synchronizers placed in the row nearest their pins,
       with the inverter to their bypass, and the raw reset nets routed at
       double spacing.
     - ``make check-coupling`` on both outlines of runs 030 and
       031: no set or reset net warned of in any stage log. It fails on
       the stage logs of the layouts of commit b635f77.
   * - E1
     - A used spare keeps one input on its group's tie net, or an unused
       spare loses its tie, so a gate floats or fights its new driver.
     - serious
     - The ECO moves only the pins that it uses, one at a time, and
       reroutes each group's tie net. Unused spares keep their ties.
     - Runs 038 and 039: the sign-off command's structure (no undriven
       net, no net with two drivers), lvs and equiv checks on both ECO
       layouts, and the list of spares used in record 010.
   * - E2
     - A spare group far from the logic lengthens a timing path that the
       ECO cannot repair, since it may add no buffer.
     - moderate
     - The ECO takes the nearest group with free cells of the needed kinds
       (22 to 31 um from the pins), and the framing clear enters the last
       gate on its early input, away from the late path.
     - Record 010: slack of every touched path before and after at SS and
       FF in both modes (worst 397.8 ps setup, 87.7 ps hold). Runs 038 and
       039: sign-off slack equal to 1.0's.
   * - E3
     - The ECO changes a base layer (a cell moved, resized or added, or
       fill moved) or reroutes nets far from the change, so the masks of
       1.0 cannot be kept.
     - serious
     - No placement or repair command runs in the ECO, fill is kept, and
       only the edited nets lose their wires.
     - Runs 038 and 039: ``[frozen]`` with ``base_layers``, ``pins``,
       ``pin_order`` and ``outline`` on the 1.0 layout passes, cells
       added, removed, moved and resized 0, nets rerouted 10 (goal at
       most 20).
   * - E4
     - The ECO or its sources change the 1.0 database, so that make no
       longer rebuilds 1.0 exactly.
     - serious
     - The RTL change is a patch applied to a copy in ``build/eco1/src``,
       the ECO writes a variant of its own, and no 1.0 stage has a new
       input.
     - Runs 040 to 043: ``make signoff`` in a clean clone gives SIGNOFF
       PASS on ``base_eco`` and ``rev2_eco`` with the figures of release
       1.0 as well as on the ECO layouts.
   * - E5
     - The 1.0 bench passes on the 1.1 layout and on 1.0 alike, since it
       has no report with ``gram_last`` inside a dropped 21st matrix.
     - moderate
     - The framing run gains that case and every ID read expects version
       2 (record 009).
     - ``make check-eco1-bench`` in CI until release 2.0, where the 1.1
       bench is the locked bench of ``signoff run --only bench`` (CI).
   * - E6
     - Under ``make -j2 signoff`` the rev2 chain built the base layout in a
       make of its own while the base chain was building it.
     - moderate
     - Every stage is a target of the one make, each outline a chain
       pinned to its own cores, and rev2's sign-off waits for the base
       layout as a prerequisite.
     - Runs 040 to 043: ``make -j2 signoff`` in a clean clone.
   * - E7
     - The ECO can add no hold buffer, yet the hold margin was known in
       mode func only. The flow's report reads 3.9 ps of hold slack in
       shift at FF in rev2.
     - moderate
     - The margin was measured in shift on both 1.0 layouts with
       ``make report-hold-margin MODE=shift`` (record 010). The base
       placement estimate's miss is explained in record 011.
     - Runs 040 and 041 (sign-off parasitics of the 1.0 layouts).
   * - G1
     - The clock-tree scripts take the macro clock pin off the tree. With
       a gate in the wrapper, the pin's net is the gate's output, which has
       no registers, so the lead computation divides by zero, and a partial
       edit leaves the macro 75 to 100 ps late (Gram bank 6 ``ce_in`` then
       about -30 ps of hold at FF).
     - serious
     - ``flow/cts_prepare.tcl`` takes each macro gate's clock pin off the
       tree, and ``flow/cts_done.tcl`` hangs the gate on the branch,
       with the macro's buffer after it.
     - ``make check-macro-clocks`` in ``make signoff`` (every macro
       clocked through its own gate, the gate on the core clock and its
       enable ``ce_in`` and the root gate's enable; fails on the 1.1
       layout and on that of commit 36af40f). Runs 054 and 055.
   * - G2
     - Five macros (the stacks, report buffer 0) already hang on their
       unit's root-gate output in 1.1, the earliest point a gate inside
       the wrapper can use, so the gate's 26 to 31 ps come off their lead
       and their hold margin.
     - moderate
     - Every macro gate takes the core clock ahead of the root gates, with
       the root gate's enable ANDed into the access (commit 6154f0a), and
       the tree stage hangs it, through a tap buffer, on a branch of the
       core clock's trunk (record 013). The first build, with the gate behind the root gate,
       had left the stacks 0 to 22 ps at SS and -22 to -12 ps at FF.
     - Runs 048 and 049 (first build), 054 and 055 (tree stage log, hold
       buffers by macro in record 013).
   * - G3
     - The specification gave the gate's early clock as about 100 ps ahead
       of the registers, where the buffer and channel wire after it take
       another 45 to 67 ps.
     - minor
     - The Clock tree section gives 100 to 150 ps.
     - Sign-off setup of the gate enables in runs 048, 049, 054 and 055.
   * - G4
     - CI proves the netlist after global placement only, and every macro
       clock pin is rewired in the clock-tree stage, so a bypassed gate
       would pass CI.
     - moderate
     - ``make check-macro-clocks`` on each final layout, and the sign-off
       command's equivalence check of the final netlist against the RTL.
     - Runs 054 and 055 (``equiv`` and ``check-macro-clocks``). A layout
       whose tree stage hung gates on the unit's clock failed ``equiv``
       on those macros (record 013).
   * - P1
     - Clock edges counted against ``ce_in`` read 0% when the gate enable
       and ``ce_in`` are one signal or ``ce_in`` is tied high.
     - serious
     - ``ce_in`` stays the access, every macro is gated, and the edges are
       compared with accesses derived from the specification and the
       reference model (``scripts/macro_gating.py``), at most 5% over.
     - ``make check-macro-gating`` on the RTL (CI) and on both final
       netlists (``make signoff``). It fails on the 1.1 RTL and netlist.
   * - P2
     - The pin table alone holds no die or rows, and the rev2
       configuration already had a frozen table.
     - moderate
     - ``make start-def`` writes the die, rows, pins and the 16 macros
       from the pin table and the outline. Base is held to it, rev2 keeps
       its table against base, and the supply pins are held by the LEF
       comparison of ``make handoff``.
     - ``frozen`` in runs 048, 049, 054 and 055. It passes on the 1.1 base layout
       and fails on a start with one pin moved.
   * - P3
     - The placement and hold targets had no reference and no named
       classes.
     - moderate
     - Placed setup WNS at SS at least -50.9 ps, every path behind the
       core reset synchronizer at least +50 ps at placement, and the three
       hold classes named in record 012.
     - ``make check-reset-tree`` (CI and ``make signoff``).
   * - P4
     - The oversubscribed ``synth-eco1`` of ``make signoff`` lives at the
       1.x rebuild commit, which stays fixed.
     - moderate
     - Listed as a known weakness of that rebuild in the README, with an
       invocation that avoids it. In 2.0, synthesis ends before the two
       chains start.
     - Runs 048 and 049.
   * - P5
     - The locked bench cannot gain a test for a new surviving mutant.
     - moderate
     - The bars (26/30, 14/20) stand, and the figure is reported against
       1.1's 27/30 and 18/20.
     - ``mutants`` in runs 048, 049, 054 and 055 (26 of 30 and 17 of 20
       at 054 and 055, against 27 and 18).
   * - E8
     - ``make signoff`` at 5d20762 runs ``synth-eco1`` on the base cores
       while ``layout-base`` runs there.
     - minor
     - A known weakness of the 1.x rebuild, with the invocation that
       avoids it in the README. 2.0's make has no such step.
     - Runs 048 and 049.
   * - E9
     - Two sign-off runs of 7 jobs side by side overran 47 GB, and the
       kernel ended rev2_eco1's.
     - moderate
     - Each chain's sign-off runs 4 jobs, and the README gives the peak
       memory of ``make signoff``.
     - Runs 048 and 049 (memory sampled every 15 s), 054 and 055 (every
       10 s over the whole run).
   * - E10
     - The README said that every later commit keeps 1.0's RTL and flow.
     - minor
     - The Releases table gives each release's build commit and how to
       rebuild it.
     - README.
