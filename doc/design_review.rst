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
review. Rows S1 to S6 are the findings on the definition of release 3.0,
the speed grade at 1105.92 MHz, and rows T1 to T14 those of the review of
its plan, which scaled the release 2.0 sign-off reports to the 904.22 ps
period. Row U1 is a case found in the release 3.0 RTL after its freeze,
which release 3.1 fixes. Where a feared miss did not come about, the row
gives the measured figure. All were reviewed the same way. Each row gives the case that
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
   * - S1
     - The lock check requires only the locked limits of a configuration's
       own name. A rev2 configuration for 3.0 made from 2.0's, which still
       included ``qujing.limits.toml`` and its standard period, passed the
       check and signed rev2 off at 983.04 MHz.
     - serious
     - ``signoff/qujing_1106_rev2.toml`` includes the locked
       ``signoff/qujing_1106_rev2.limits.toml``, which holds the limits of
       base with rev2's clock power, and the lock check requires it of that
       configuration. The clock power bound of each outline (7.78 and
       8.39 mW) stands in its own locked limits.
     - ``lock`` with each 1106 configuration. The configuration made from
       2.0's fails it.
   * - S2
     - Every locked file must be in the project, so an older release could
       not pass the lock check when rebuilt. Commit b0c6afe has no 1106
       limits, and the bench of 5d20762 differs from the locked one.
     - serious
     - The README's Releases table says how each older release's rebuild
       meets the lock check (commit 3299f70). Release 2.0 is rebuilt in a
       fresh clone at 7f9dc61 with the current lock copied in first, which
       adds only files that no configuration of b0c6afe includes. Releases
       1.0 and 1.1 are rebuilt with no lock beside the checkout, where the
       check does not apply.
     - README, section Releases.
   * - S3
     - The own checks were fixed to 983.04 MHz. ``make
       report-power-classes`` held standard cells to 18.8 and 19.2 mW,
       which 9/8 of 2.0's 18.20 and 18.81 mW exceeds. The idle power
       windows ran at 1.01725 ns and at fixed times that fall after a 3.0
       workload ends, and ``make check-reset-tree`` accepted -50.9 ps where
       5% of the new period is 45.2 ps. The hold buffer bound, taken from
       1.1's counts, let rev2 add 62% over 2.0.
     - serious
     - Every own check takes the period and its bounds from the grade
       (commits a5a34fa, 6672186 and a2a5479). At 1105.92 MHz
       ``make report-power-classes`` holds standard cells to 23.0 and
       23.7 mW, and ``make check-reset-tree`` holds placed setup to
       -45.2 ps. The idle power windows open 98,304 and 195,625 core cycles
       into the workload, and the macro gating bench runs at 0.90422 ns.
       ``make report-hold-buffers`` allows 2.0's counts plus about a
       quarter, 2,600 in base and 2,650 in rev2.
     - Each check fails on a bad input, among them a limit below the
       figure, the other grade's macro power and a placement timed at the
       other period. The own checks of ``make signoff`` in runs 094 and 095
       (release 3.0 record run).
   * - S4
     - A draft cut the port budgets to 365, 409 and 454 ps on the
       assumption of faster neighbours, which the requirements do not
       support. ``rpt_ready``, at +49.4 ps against 460 ps at 983.04 MHz,
       reads about -63.6 ps at 904.22 ps but only -12.6 ps against 409 ps,
       so the cut hid most of the miss.
     - serious
     - The budgets stay 410, 460 and 510 ps at 1105.92 MHz, in the
       functional constraints and in the locked limits.
     - ``sdc`` with each 1106 configuration in runs 062 and 063, and in
       runs 094 and 095 (release 3.0 record run). ``rpt_ready`` meets the
       460 ps budget (row T3).
   * - S5
     - The macro power of the limits (``power.macro_mw``, 29.0 mW in all)
       stayed at its 983.04 MHz figure while every other power figure
       scaled by 9/8, so the workload power and the drop near the macros
       were understated.
     - serious
     - Macro power in the locked limits is 9/8 of the specification's,
       32.6 mW in all. The ceiling of 62 mW is derived from 2.0's figures
       at 9/8 (about 58.4 and 59.1 mW) and is less energy a cycle than
       2.0's 60 mW.
     - ``power`` and ``ir`` with each 1106 configuration. Runs 062 and 063
       read 58.81 and 59.50 mW. Runs 094 and 095 (release 3.0 record
       run) read 58.05 and 57.69 mW.
   * - S6
     - The benches, mutants, reset tests and workload power of the 3.0
       configurations ran at the 983.04 MHz period, and the core reset
       minimum of 64 cycles was derived at the 16:1 ratio only.
     - minor
     - The 1106 configurations give the benches the 0.90422 ns clock
       (``design_1106.json``), which differs from ``design.json`` in the
       core clock alone. The minimum is derived again at 18:1 (row T12).
     - ``make check-design-grade`` (CI). ``mutants`` at 0.90422 ns on
       commit 8f8f010, with no new survivor.
   * - T1
     - The routed slack of release 2.0, less the 113.03 ps by which the
       period shrinks, gave 787 failing endpoints in base (WNS -75.7 ps,
       TNS -23.5 ns) and 834 in rev2, in the factor unit, the lanes and
       the array. The plan's stage budget and class list did not show it.
     - serious
     - That did not come about. Placed at 904.22 ps, the 2.0 netlist
       failed at 20 endpoints in base and 9 in rev2 on the placement
       estimate (runs 060 and 061). Synthesized at 904.22 ps with RVT and
       LVT cells, both outlines meet setup at sign-off with +33.4 and
       +36.4 ps (runs 062 and 063), with no SLVT, no pipeline change and
       no RTL change. The specification's Timing budget gives the stage at
       904.22 ps.
     - Sign-off ``slack`` in runs 062 and 063. Runs 094 and 095 (release
       3.0 record run).
   * - T2
     - The macro inputs pay the slow-corner lead in full. Scaled to
       904.22 ps, the worst macro input keeps +82.9 ps in base and
       +64.5 ps in rev2, but the gate enable of Gram bank 1 only +16.7 ps
       in base, so the 110 ps ceiling at SS cannot rise to buy hold. Rev2's
       stacks already reached 118.2 ps at SS in 2.0.
     - minor
     - The lead stays aimed at 35 ps at FF and at most 110 ps at SS. Setup
       at SS, macro inputs and gate enables included, is +33.4 ps in base
       and +36.4 ps in rev2 at sign-off (runs 062 and 063, estimates on
       typical-only macro views).
     - Sign-off ``slack`` in runs 062 and 063. Runs 094 and 095 (release
       3.0 record run).
   * - T3
     - ``rpt_ready`` reaches ``queue_count`` and ``queue_read`` through
       388.1 ps of logic as well as the load enable, and the port path
       loses 62.6 ps of clock against the budget's reference pin. That
       leaves 317.8 ps at 904.22 ps, and the scaled 2.0 paths read
       -70.3 ps in base and -29.7 ps in rev2.
     - serious
     - That did not come about, and the RTL is unchanged. Synthesized at
       904.22 ps, the worst ``rpt_ready`` path at sign-off is +43.1 ps in
       base (``queue_read[1]``) and +37.9 ps in rev2 (``queue_count[2]``).
     - Sign-off ``slack`` in runs 062 and 063. Runs 094 and 095 (release
       3.0 record run).
   * - T4
     - Scaled to 904.22 ps, the other ports keep at least +110.7 ps
       (``rpt_valid``), the crossings +692.2 ps and the reset pins
       +193.1 ps. Port skew is allowed 45.2 ps, where the specification
       still gave 51 ps, and the estimator's and the encoder's shares of
       the cycle grow to 45% and 56%.
     - note
     - No change beyond the documents. Port skew at sign-off is 31.0 ps in
       base and 35.6 ps in rev2 (runs 062 and 063).
     - Sign-off ``slack`` and ``clocks`` in runs 062 and 063. Runs 094 and
       095 (release 3.0 record run).
   * - T5
     - The plan's gate enables left out the 1,572 synthesis clock gates.
       Scaled, 16 of them fail in base (-5.4 ps) and 32 in rev2
       (-29.5 ps), all from ``u_projection_array.result_tag[3]``.
     - minor
     - Synthesis at 904.22 ps closes them with no RTL change. Sign-off
       ``slack``, which includes every clock gate enable, passes in runs
       062 and 063.
     - Sign-off ``slack`` in runs 062 and 063. ``make check-gated`` and
       ``make check-idle-power`` in runs 094 and 095 (release 3.0
       record run).
   * - T6
     - A register in each of the six failing groups of the factor unit
       would take the node update to at least 28 cycles against 24. The
       plan's pivot and correction registers use the 3 spare cycles, and
       exposed in every pop they would raise the node cost ratio to about
       1.129 against 1.10.
     - serious
     - The RTL is unchanged (row T1), so the node update stays 21 cycles,
       the running-best compare one cycle and the node cost ratio 1.078.
     - ``+test=workload`` (goal ``node_cost_ratio``) and the Cholesky
       unit's assertions. Runs 094 and 095 (release 3.0 record run).
   * - T7
     - SLVT cells shorten min paths at FF by about 15 ps, more than the
       16 ps repair margin hides. With 605 D pins in base and 654 in rev2
       within 30 ps, they could use the 540 buffers left under the bounds
       of 2,600 and 2,650.
     - minor
     - No SLVT cell is used (row T11), so the cells are those on which the
       16 ps margin was measured. Hold repair added 2,517 buffers in base and
       2,453 in rev2, and sign-off hold is +11.2 and +13.1 ps (runs 062
       and 063). With one tree setting for both outlines (commit 20ff12e)
       base takes 2,839 buffers against 2,600 and rev2 2,363 against 2,650
       (runs 094 and 095). Base's excess comes from the repair at global
       route, on macro read data at SS, where the lead of the stacks' and
       gain tables' clocks grows to 153 to 188 ps on global-route
       parasitics; three attempts missed (record 014, Hold buffers at
       20ff12e), and base's miss stays open in ``tb/pending``.
     - ``make report-hold-buffers`` and sign-off ``slack`` at SS and FF in
       runs 094 and 095 (release 3.0 record run): base fails, rev2
       passes; sign-off hold +13.3 and +11.7 ps.
   * - T8
     - At the SLVT limit, 21,000 SLVT cells would add about 0.26 mW of idle
       leakage at TT and about 1.5 mW at SS and 100 C, so idle power would
       reach about 11% of full load at the hot corner against 15%.
     - minor
     - No SLVT cell is used, so that leakage does not arise. Idle power is
       judged at TT on the workload at 0.90422 ns (row S3).
     - ``make check-idle-power`` on both outlines in runs 094 and 095
       (release 3.0 record run).
   * - T9
     - 2.0's worst drop lay at the 16 macro tap buffers, which stood
       together at the clock entry (rev2 VSS 1.94%). At 9/8 it becomes
       2.19% in rev2, with 8 terminals over 2% and no share left for the
       top.
     - serious
     - Each macro tap buffer goes a quarter of the way from its trunk
       driver towards its gate (commit 80f08aa). The drop is 0.95% (VDD)
       and 0.91% (VSS) in base and 1.09% and 1.28% in rev2 (runs 062 and
       063), against 1.52% in base and 1.94% in rev2 for release 2.0 at
       983.04 MHz. The record layouts read 1.27% and 1.36% in base and
       0.97% and 0.95% in rev2 (runs 094 and 095).
     - Sign-off ``ir`` with macro power at 9/8 in runs 062 and 063. Runs
       094 and 095 (release 3.0 record run).
   * - T10
     - The clock power limits are 2.0's figures times 9/8 exactly (7.78
       and 8.39 mW), while 2.0's own builds differed by 6 to 10%. Base's
       first 2.0 build (7.334 mW) would read 8.25 mW, and no step of the
       plan held the tree to 2.0's clock energy a cycle.
     - serious
     - Base's first layout read 7.853 mW against 7.78 mW (run 062).
       Clusters of 32 sinks within 50 um, ``BUFx2`` and the slew aim given
       to the tree builder hold rev2 to 7.708 mW (run 081). In base they
       gave 7.632 mW but clocked the report assembly 49 ps late, past the
       port register window, and with 2.0's settings base read 8.159 mW
       (run 080). Commit 4a414d7 gives base the same settings and follows
       the builder with two steps: the tree's ``BUFx2`` cells that are not
       behind a synthesis gate become ``BUFx4f``, and the tree is evened
       out on its own skew. Commit 20ff12e moves a root gate whose
       registers come more than 10 ps late up the trunk. Base then reads
       7.510 mW and rev2 7.313 mW, with the port registers within 19.1
       and 17.2 ps of the mean (runs 094 and 095).
     - Sign-off goal ``clock_power_mw`` and ``clocks`` in runs 094 and 095
       (both pass).
   * - T11
     - The Vt lists of synthesis, the flow, the equivalence proof and
       sign-off name RVT and LVT only, and 2.0 already held 32.0% LVT
       logic cells. SLVT has the same area, so moving those cells to SLVT
       would bring the share within a few hundred cells of the 32% limit.
     - minor
     - SLVT is not used, because synthesis at 904.22 ps with RVT and LVT
       cells meets setup (row T1). The lists stay as they are, and the SLVT
       share is 0%.
     - ``make check-slvt`` in runs 094 and 095 (release 3.0 record run).
   * - T12
     - At 18:1 the core reset minimum is 2 + 54 + 2 = 58 core cycles, not
       the plan's 56, so 64 cycles leave 6 to spare and last 57.9 ns. The
       locked bench resets the core in every fifth cycle of the first 55 of
       a snapshot transfer, which lasts up to about 114 core cycles, and in
       no cycle of a status transfer.
     - minor
     - The interface specification derives 58 cycles at 18:1 and 52 at
       16:1, which 64 cover (57.9 ns at 904.22 ps). A new bench
       (``tb/qujing_idle_tb.sv``, ``+test=reset_sweep``) resets the core
       for 64 cycles in every cycle of a snapshot and of a status transfer
       (commit 8f8f010).
     - ``+test=reset_sweep`` at both grades (``tb/README.rst``, Reset at
       its minimum). Built with a reset of 50 cycles, it fails at
       904.22 ps.
   * - T13
     - ``make check-reset-tree`` held the paths behind the core reset
       synchronizer to +50 ps and placed WNS to -50.9 ps. Scaled to 904.22 ps, 2.0's
       placement reads -20.6 ps there and a WNS of -62.9 and -56.5 ps
       against -45.2 ps.
     - minor
     - The check takes -45.2 ps from the grade and keeps +50 ps. Synthesis
       bounds the paths behind the synchronizer to 400 ps
       (``tools/synth.tcl``), because layout adds a buffer tree of up to
       430 ps at SS that synthesis does not see. Rev2's worst path there
       went from +4.9 to +87.2 ps at placement (run 066). With that
       netlist base's placement left one search control path at
       -421.6 ps, where two small cells drive long wires at 695 ps of slew,
       and a path behind the synchronizer at -31.9 ps. The placer had left
       cells in the row-less channels between macro pin edges, which
       legalizing moved up to 69 um after the repair had sized their
       drivers. Commit 19d2588 legalizes before the repair and repairs
       setup once more on the legal placement.
     - ``make check-reset-tree`` (CI and ``make signoff``): base passes
       with +53.8 ps and +174.0 ps, rev2 with +32.0 ps and +309.9 ps (runs
       094 and 095).
   * - T14
     - The functional constraints cited the specification by file name and
       a section that no longer exists. The specification's port rows and
       port skew, the interface's reset minimum and ``rpt_ready`` paths,
       and the integration notes' share of the drop were still written for
       983.04 MHz or release 1.0.
     - note
     - The constraints cite the specification's section by its title
       (commit ba01367). The Timing budget gives the port rows at
       1105.92 MHz, and the interface specification's Minimum lengths give
       58 cycles and 57.9 ns (commit 8f8f010).
     - The specification (Clock tree, Timing budget), the interface
       specification (Report stream, Minimum lengths) and the integration
       notes (Supply), which give the 45.2 ps port window, the registers
       that ``rpt_ready`` reaches and the top's share of the drop for
       release 3.0.
   * - U1
     - ``rst_reg_n`` falls just before the ``clk_reg`` edge that copies a
       snapshot. The synchronized reset reaches the load enable of
       ``snapshot_data`` before the edge and the synchronous reset of
       ``snapshot_ack`` after it. The acknowledge rises with the copy of
       the report before still held, the core captures it, and the report
       is searched with a rank limit, subset and SNR scales that were
       never programmed together, with no flag. The status transfer has
       the same structure, and the core drops a transfer that was never
       copied.
     - major
     - The registers, both load enables and ``status_apply`` take the
       reset from one registered copy, and the acknowledges take the
       synchronizer's output as well, which can only withhold them
       (release 3.1, specification section RTL freeze).
     - ``make check-reset-race`` (CI and ``make signoff``), which forces
       the acknowledge to take the reset one edge late: fails on the
       release 3.0 port, passes on 3.1 (``tb/README.rst``, Register reset
       at a copy edge). ``test=snapshot_sweep,seed=7`` and
       ``test=reg_reset,seed=6`` pass. Layout runs 106 and 107.
