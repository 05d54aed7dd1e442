=========================
Qujing-PMI specification
=========================

Qujing-PMI selects the transmission rank and the Type I single-panel
precoder (PMI) of every subband of a CSI report in the 5G NR modem. It is
one flat block on ASAP7 with 16 SRAM macros and two projection lanes, built
in two speed grades from the same RTL. Release 3.0, which the flow builds
by default, clocks the core at 1105.92 MHz, and release 2.0 is the
standard grade at 983.04 MHz. The frozen RTL (commit 11c14a8) synthesized
to 56,965 cells at 983.04 MHz, 12,829 of them registers, and its release
1.0 layouts hold 69,933 placed standard cells in the base outline and
69,931 in rev2, taps and
spare cells included and decaps and fill not counted (runs 030 and 031,
commit b769081). The base die is 276.48 x 185.76 um (51,359 um2) with a
272.16 x 181.44 um core, at 50.2% utilization at the floorplan and 52.0%
routed, and the rev2 die is 265.42 x 185.76 um (49,305 um2) with a
261.10 x 181.44 um core, at 52.3% and 54.4% (same runs). The channel estimator sends up to 20 Gram matrices a report
(19 subbands and the wideband) on a 128-bit stream, and the block returns
one 64-bit result word a matrix to the CSI report encoder. Ports,
registers, protocols and resets are specified in the Qujing-PMI interface
specification.

The reference model ``model/qujing_model.py`` implements every formula of
this document bit for bit. Its exhaustive search is the golden result
against which the testbench checks the block.

Function
========

Codebook
--------

The codebook is Type I single panel for 8 CSI-RS ports with
(N1, N2) = (4, 1), (O1, O2) = (4, 1) and codebook mode 1 (3GPP TS 38.214,
section 5.2.2.2.1). There are 16 beams. Element ``c`` (0 to 3) of beam
``l`` is ``v(l, c) = exp(j 2 pi l c / 16)``, and a layer is a beam with a
co-phase ``phi = j^n`` on the second polarization, so that its column is
``w = [v; phi v]``. A layer is written (beam, co-phase index). Beam sums
are taken modulo 16 and co-phase sums modulo 4.

.. list-table:: Precoders
   :header-rows: 1
   :widths: 8 46 10 12 10 14

   * - rank
     - layers
     - i11 = l
     - i13
     - i2 = n
     - precoders
   * - 1
     - (l, n)
     - 0 to 15
     - 0
     - 0 to 3
     - 64
   * - 2
     - (l, n), (l + 4 i13, n + 2)
     - 0 to 15
     - 0 to 3
     - 0 to 1
     - 128
   * - 3
     - (l, n), (l', n), (l, n + 2) with l' = l + 4 (i13 + 1)
     - 0 to 15
     - 0 to 2
     - 0 to 1
     - 96
   * - 4
     - (l, n), (l', n), (l, n + 2), (l', n + 2)
     - 0 to 15
     - 0 to 2
     - 0 to 1
     - 96

Every beam of a precoder lies in the orthogonal group ``g = l mod 4``. The
normalization of the standard is left out because it only scales the SNR
of each rank, which a register sets.

The subset mask permits beam ``b`` when its bit ``b`` is 1, and a precoder
is permitted when all of its beams are. Ranks above the rank limit are not
searched. When no precoder is permitted (a mask of 0), the result word is
marked not valid.

Capacity and result
-------------------

For a Gram matrix ``G`` and a precoder ``W`` of rank ``r`` the block forms
``A = I + rho_r W^H G W``, factors it as ``L D L^H`` with ``L`` unit lower
triangular, and scores the precoder with the capacity
``C = sum_k log2(d_k)``. All of it is in the fixed-point arithmetic of the
section Arithmetic, where ``rho_r`` is ``R_r / 2^28`` for the SNR scale
register ``R_r`` of rank ``r``.

The result of a matrix is the best permitted precoder in the following
order. Candidate X is better than candidate B when ``C_X > C_B``, or when
the capacities are equal and X has the lower rank, or when capacity and
rank are equal and X has the lower key ``16 l + 4 i13 + n`` (i13 is 0 at
rank 1). This is a total order, so the result does not depend on the order
in which the search visits the candidates.

Search tree
-----------

Each rank is searched as a tree of its own, because ``rho_r`` differs
between ranks. Level ``k`` of the tree fixes layer ``k``. The level-1
candidates (l, n) of every rank are scored from the beam-gain table, which
a pre-pass fills, so they need no projection. Level 2 chooses i13. A
candidate of level 2 or 3 has a single child, because layers 3 and 4 repeat
the beams of layers 1 and 2 with the co-phase ``n + 2``.

A node is one use of the projection array. The pre-pass projects all 16
beams of every matrix whose mask is not 0, and every tree candidate of
level 2 or more is one node. A child whose beam is not permitted is never
generated.

.. list-table:: Candidates and nodes of one matrix, full mask, rank limit 4
   :header-rows: 1

   * - tree
     - level 1
     - level 2
     - level 3
     - level 4
     - nodes
   * - pre-pass
     - 
     - 
     - 
     - 
     - 16
   * - rank 1
     - 64
     - 
     - 
     - 
     - 0
   * - rank 2
     - 32
     - 128
     - 
     - 
     - 128
   * - rank 3
     - 32
     - 96
     - 96
     - 
     - 192
   * - rank 4
     - 32
     - 96
     - 96
     - 96
     - 288
   * - total
     - 
     - 
     - 
     - 
     - 624

With pruning disabled the node count of a matrix is exactly
``N = 16 + P2 + 2 P3 + 3 P4``, where ``P_r`` is the number of permitted
precoders of rank ``r`` (0 above the rank limit). It depends on the mask
and the rank limit only. With a mask of 0 the pre-pass is skipped and
``N = 0``.

Pruning
-------

After the pre-pass the block holds, for every orthogonal group ``g`` and
co-phase ``c``, the largest gain of a permitted beam,
``Gmax[g][c] = max gain[b][c]`` over permitted ``b`` with ``b mod 4 = g``
(0 when there is none). From it each rank has the table
``TB_r[g][c] = log2q(4096 + floor(R_r Gmax[g][c] / 2^16))``. A candidate
of rank ``r`` at level ``k < r`` in group ``g`` has the bound
``C_k + sum TB_r[g][c_m]`` over its remaining layers ``m = k + 1 .. r``,
where ``C_k`` is its partial capacity and ``c_m`` the co-phase that the
codebook fixes for layer ``m``.

A candidate below the leaves is dropped when its bound is strictly below
the capacity of the best result so far. The test is made when the bound is
formed and again when the candidate leaves the stack. Leaves are never
dropped, and they update the best result. The prune disable bit of the
CONTROL register turns both tests off.

Pruning never changes the result. Each later diagonal satisfies
``d_m <= A_mm <= 4096 + floor(R_r Gmax / 2^16)`` and ``log2q`` is monotone,
so no descendant of a candidate can score above its bound. A descendant
whose capacity equals the best one can still win by the tie rule, which is
why only a bound strictly below the best prunes.

With pruning on, the number of nodes depends on the visiting order, and
only the results are specified. The node field of a result word is then
at most the unpruned count ``N``.

Search order
------------

The result does not depend on the search order. The order below is the one
that the search control implements, and the node counts with pruning on
follow from it. Matrix ``m`` of a report is started once all of its beats
are in the Gram store, and its search has three phases.

#. Pre-pass. The 16 beams are projected group by group, in the order 0, 4,
   8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15 (group ``g`` holds beams
   ``g``, ``g + 4``, ``g + 8`` and ``g + 12``). The pre-pass is skipped
   when the mask is 0.
#. Bulk items. Once the gains of a group are written, its bulk items go
   through the factor unit at one a cycle, with no use of the array, while
   the next group is projected. For group ``g`` they are, in this order:
   the bound table entries ``TB_r[g][c]`` for ranks 2 to the rank limit and
   ``c`` of 0 to 3, the rank-1 leaves of the permitted beams ``g``,
   ``g + 4``, ``g + 8``, ``g + 12`` with ``n`` from 0 to 3, and the level-1
   candidates for ranks from the rank limit down to 2, permitted beams
   ``g + 12``, ``g + 8``, ``g + 4``, ``g`` and ``n`` of 1, then 0. Each
   level-1 candidate is scored, bounded and pruned against the running
   best, and pushed onto the stack if it is kept. The pre-pass of group
   ``g + 2`` is not issued before every bulk item of group ``g`` has been
   issued, because groups ``g`` and ``g + 2`` share a single-port
   beam-gain table.
#. Tree. The tree starts when every bulk item of the matrix has completed.
   The top of the stack is popped whenever the pop engine is free. Its
   bound is checked again, its children are generated (i13 ascending at
   level 1, over permitted child beams only, and the single child at levels
   2 and 3), the reciprocal of its newest ``d`` is formed and its context
   loaded (10 cycles), and the children are issued to the array back to
   back. A child below the leaves is pushed if its bound survives, and a
   leaf updates the running best. Pushes have the stack port before pops,
   and up to four parents can have children in flight.

The first parent popped is the last level-1 candidate pushed, which is
(rank 2, l = 3, n = 0) when it is kept. After it, the order depends on
which pushes arrive before each pop. The matrix ends when the stack is
empty and no node is in flight, and its result word is then written.

The array is busy for all but a short stretch of each matrix. The bulk
items of a group (52 at full mask and rank limit 4) take fewer cycles than
the pre-pass of the next group (4 beams of ``ceil(80 / LANES)`` cycles),
so only the bulk items of the last group, the gaps while a parent's
context is loaded, and the drain of the last nodes leave the array idle.

Arithmetic
==========

All values are integers. ``floor(x / 2^n)`` is an arithmetic right shift,
applied to the real and the imaginary part separately after the exact sum.
Complex elements are ``re + j im``.

Beam coefficients
-----------------

The coefficients are Q1.14, 16-bit signed:
``v(l, c) = CS[(l c) mod 16] + j SN[(l c) mod 16]`` with
``CS[k] = round(16384 cos(2 pi k / 16))`` and
``SN[k] = round(16384 sin(2 pi k / 16))``.

.. list-table:: Coefficient table
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - CS[k]
     - 16384
     - 15137
     - 11585
     - 6270
     - 0
     - -6270
     - -11585
     - -15137
   * - SN[k]
     - 0
     - 6270
     - 11585
     - 15137
     - 16384
     - 15137
     - 11585
     - 6270

For k of 8 to 15, ``CS[k] = -CS[k - 8]`` and ``SN[k] = -SN[k - 8]``.

Projection and pre-pass
-----------------------

The Gram matrix is used exactly as received, with no Hermitian check. The
projection of beam ``l`` is, for rows ``i`` of 0 to 7,

.. math::

   a_i = \left\lfloor \frac{\sum_{c=0}^{3} G_{i,c}\, v(l,c)}{2^{14}} \right\rfloor ,\qquad
   b_i = \left\lfloor \frac{\sum_{c=0}^{3} G_{i,c+4}\, v(l,c)}{2^{14}} \right\rfloor

so that ``G w = a + phi b``. The pre-pass forms, with sums over ``i`` of
0 to 3,

.. math::

   X = \left\lfloor \frac{\sum \overline{v(l,i)}\, a_i}{2^{14}} \right\rfloor ,\quad
   Y = \left\lfloor \frac{\sum \overline{v(l,i)}\, b_i}{2^{14}} \right\rfloor ,\quad
   Z = \left\lfloor \frac{\sum \overline{v(l,i)}\, a_{i+4}}{2^{14}} \right\rfloor ,\quad
   U = \left\lfloor \frac{\sum \overline{v(l,i)}\, b_{i+4}}{2^{14}} \right\rfloor

and the four co-phase gains ``w^H G w``:

.. list-table::
   :header-rows: 1

   * - n
     - g_n
   * - 0
     - Re X + Re U + Re Y + Re Z
   * - 1
     - Re X + Re U - Im Y + Im Z
   * - 2
     - Re X + Re U - Re Y - Re Z
   * - 3
     - Re X + Re U + Im Y - Im Z

The stored gain is ``gain[l][n] = min(max(g_n, 0), 2^24 - 1)``. Because
``|g_n| <= 2^23`` for any input, only the clamp at 0 can act.

Cross terms
-----------

A node of level ``k`` projects the beam ``l_k`` of its new layer and forms,
against every earlier layer ``j`` (beam ``l_j``, co-phase ``c_j``), the cross
term ``s_kj = w_j^H G w_k``:

.. math::

   p_i = a_i + j^{c_k} b_i ,\quad
   P = \left\lfloor \frac{\sum_{i<4} \overline{v(l_j,i)}\, p_i}{2^{14}} \right\rfloor ,\quad
   Q = \left\lfloor \frac{\sum_{i<4} \overline{v(l_j,i)}\, p_{i+4}}{2^{14}} \right\rfloor ,\quad
   s_{kj} = P + \overline{j^{c_j}}\, Q

``p_i`` and ``s_kj`` are exact.

Factor update
-------------

The factor is kept in Q.12 (1.0 is 4096). ``R_r`` is the 16-bit SNR scale
of rank ``r``.

.. math::

   A_{kk} = 4096 + \left\lfloor \frac{R_r\, \mathrm{gain}[l_k][c_k]}{2^{16}} \right\rfloor ,\qquad
   A_{kj} = \left\lfloor \frac{R_r\, s_{kj}}{2^{16}} \right\rfloor

Layer 1 has ``d_1 = A_11``. For a later layer ``k`` and ``j`` from 1 to
``k - 1`` in turn:

.. math::

   u_{kj} &= \mathrm{sat}_{27}\!\left( A_{kj} - \sum_{m<j}
            \left\lfloor \frac{u_{km}\, \overline{l_{jm}}}{2^{16}} \right\rfloor \right) \\
   l_{kj} &= \mathrm{sat}_{24}\!\left( \left\lfloor \frac{u_{kj}\, rm_j}{2^{e_j}} \right\rfloor \right) \\
   t_{kj} &= \left\lfloor \frac{\mathrm{Re}\,u_{kj}\,\mathrm{Re}\,l_{kj} + \mathrm{Im}\,u_{kj}\,\mathrm{Im}\,l_{kj}}{2^{16}} \right\rfloor \\
   d_k &= \max\!\left( A_{kk} - \sum_{j<k} t_{kj},\ 4096 \right)

``sat_n`` clamps each part to the n-bit signed range. The product
``u conj(l)`` is formed as ``re = u.re l.re + u.im l.im`` and
``im = u.im l.re - u.re l.im`` before the shift. ``l_kj`` is Q.16, and
``t_kj`` is never negative.

The reciprocal of ``d`` (always 4096 or more) is the pair ``(e, rm)``:
``e = floor(log2 d)``, ``m = d >> (e - 15)`` when ``e >= 15`` and
``m = d << (15 - e)`` otherwise, and ``rm = floor(2^31 / m)``, which needs
17 bits. Then ``1/d`` is about ``rm 2^(-16-e)``, so a Q.12 numerator over
``d`` in Q.16 is ``floor(u rm / 2^e)``.

Logarithm
---------

For ``x >= 4096``, ``log2q(x)`` is ``log2(x / 4096)`` in Q.12. With
``e = floor(log2 x)``, ``f`` the 12 bits below the leading one,
``t = f[11:6]`` and ``s = f[5:0]``:

.. math::

   \mathrm{log2q}(x) = 4096 (e - 12) + LT[t] +
      \left\lfloor \frac{(LT[t+1] - LT[t])\, s}{64} \right\rfloor

with ``LT[t] = round(4096 log2(1 + t/64))`` for ``t`` of 0 to 64, rounded
half up (no entry lies within 0.009 of a half):

.. code-block:: text

   t  0..12    0   92  182  271  358  445  530  613  696  778  858  937 1016
   t 13..25 1093 1169 1244 1319 1392 1465 1536 1607 1677 1746 1814 1882 1949
   t 26..38 2015 2080 2145 2208 2272 2334 2396 2457 2518 2578 2637 2696 2754
   t 39..51 2812 2869 2926 2982 3037 3092 3146 3200 3254 3307 3359 3412 3463
   t 52..64 3514 3565 3615 3665 3715 3764 3812 3861 3908 3956 4003 4050 4096

``log2q`` is monotone non-decreasing, which makes the bound exact. The
capacity of a candidate is ``C = sum_k log2q(d_k)``.

Widths
------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - width
     - note
   * - Gram element, coefficient
     - signed, Q1.14 for v
     - 16 + 16
     - 
   * - a_i, b_i
     - signed
     - 20 + 20
     - 
   * - gain
     - unsigned
     - 24
     - never above 2^23
   * - s_kj, A_kj
     - signed
     - 25 + 25
     - 
   * - A_kk, d_k
     - unsigned Q.12
     - 24
     - below 2^23 + 4096
   * - u_kj
     - signed Q.12
     - 27 + 27
     - saturated
   * - l_kj
     - signed Q.16
     - 24 + 24
     - saturated
   * - e, rm
     - unsigned
     - 5, 17
     - e of 12 to 23
   * - capacity, bound
     - unsigned Q6.12
     - 18
     - at most 180,232, no saturation needed

Result word
-----------

Each matrix gives one 64-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 4:0
     - index
     - matrix index in the report, 0 to 19
   * - 5
     - valid
     - 1 when a precoder was permitted
   * - 7:6
     - rank
     - rank minus 1
   * - 11:8
     - i11
     - beam l
   * - 13:12
     - i13
     - 0 at rank 1
   * - 15:14
     - i2
     - n
   * - 33:16
     - capacity
     - Q6.12
   * - 49:34
     - nodes
     - nodes spent on this matrix, at most 624
   * - 63:50
     - 
     - 0

A word that is not valid holds the matrix index and zeros elsewhere.

Throughput
==========

The projection array has ``LANES`` complex multiply-accumulate lanes. The
RTL accepts 2 to 6, and the block is built with 2. A pre-pass beam takes
80 multiply-accumulates, and a node of level ``k`` takes
``64 + 8 (k - 1)``, which is 64 for the projection and 8 for each cross
term.

The array runs each node in three segments, and each segment starts on
lane 0: the first Gram read with its 16 multiply-accumulates, the cross
terms or pre-pass gains of the previous node (``B``), and the other three
reads with 48. A node therefore costs
``ceil(16 / LANES) + ceil(48 / LANES) + ceil(B / LANES)`` cycles, with
``B`` of 16 for a pre-pass beam and ``8 (k - 1)`` for a node of level
``k``. The ``B`` segment of a node runs between the first and the later
reads of the next node, which hides the latency of the accumulators. When
no node follows, it runs alone after 3 cycles.

.. list-table:: Array cycles of one node and of one unpruned matrix (full mask, rank limit 4)
   :header-rows: 1

   * - LANES
     - pre-pass beam
     - level 2
     - level 3
     - level 4
     - unpruned matrix
     - ideal
   * - 2
     - 40
     - 36
     - 40
     - 44
     - 24,064
     - 24,064
   * - 3
     - 28
     - 25
     - 28
     - 30
     - 16,704
     - 16,176
   * - 4
     - 20
     - 18
     - 20
     - 22
     - 12,032
     - 12,032
   * - 5
     - 18
     - 16
     - 18
     - 19
     - 10,688
     - 9,856
   * - 6
     - 14
     - 13
     - 14
     - 15
     - 8,512
     - 8,192

The ideal count rounds up the multiply-accumulates of a whole node instead
of each segment, so it is a lower bound. The two agree at 2 and 4 lanes. For a mask and rank limit
the unpruned array cycles of a matrix are
``16 c_1 + P2 c_2 + P3 (c_2 + c_3) + P4 (c_2 + c_3 + c_4)``, with ``c_1``
the cost of a pre-pass beam and ``c_k`` that of a level-k node. The model
gives both counts (``qujing_model.py counts``).

The throughput goal is measured on the unpruned workload (two reports of
four matrices, 4,992 nodes) as the cycles from the first accepted
``rpt_start`` to the last ``rpt_done``, divided by the nodes. The measured
cycles a node, times ``LANES`` and divided by ``64 + 4 LANES``, must not
exceed 1.10.

.. list-table:: Throughput at two lanes, testbench run ``+test=workload`` on the frozen RTL (runs 020 and 021)
   :header-rows: 1

   * - figure
     - value
   * - cycles a node (``node_cycles``)
     - 38.82
   * - array cycles a node (4,992 nodes, 192,512 cycles)
     - 38.56
   * - goal ratio, ``node_cycles * 2 / 72``
     - 1.078 (at most 1.10)
   * - cycles outside the array a matrix
     - about 160
   * - report of 20 unpruned matrices, derived
     - about 438 us at 1105.92 MHz, 493 us at 983.04 MHz

The 160 cycles a matrix cover the bulk items of the last group, the loads
of parent contexts that no other parent hides, the drain of the last
nodes, and the start, first ingest and report stream of the measurement.

Lane count
----------

``LANES`` is 2 because it comes nearest the 50,000 placed cells that the
block was planned at. The first synthesis (commit c14f089) put every lane
count above that figure, from 59,150 cells at two lanes to 81,257 at six,
because the Cholesky unit, the projection pipeline and the Gram write
buffers hold more state than the plan assumed. The run record *First
synthesis and the lane count* gives the table. The RTL takes every count
from 2 to 6, and ``make check-lanes`` runs the design's bench on the RTL
at 3 to 6 lanes (``tb/README.rst``, Other LANES settings).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - function
   * - Gram ingest
     - ``gram_ingest``
     - Writes the 128-bit beats into the eight Gram banks through a
       four-word buffer a bank, and serves the read port of the array.
       Array reads have priority.
   * - projection array
     - ``projection_array``, ``projection_lane``
     - ``LANES`` lanes fed by one read of all eight banks. Forms a, b,
       the pre-pass gains and the cross terms.
   * - factor and bound
     - ``cholesky_update``
     - Holds the beam-gain table and ``Gmax``. Forms ``A``, the new factor
       row, ``d_k``, ``log2q``, the capacity, the bound and the prune
       decision exactly 21 cycles after the array's last result of a node,
       and the reciprocal of a parent when it is popped.
   * - search control
     - ``search_control``
     - Candidate stack, depth-first order, rank limit, subset mask and the
       running best, compared and updated in one cycle.
   * - report sequencer
     - ``report_sequencer``
     - Opens reports on ``rpt_start``, assigns Gram buffers and report
       slots, takes the register snapshot and hands jobs to the search.
   * - report assembly
     - ``report_assembly``
     - Writes result words into the report buffer and sends them on the
       report stream.
   * - register port
     - ``register_port``
     - Registers in the ``reg_clk`` domain, the snapshot and the status
       crossing.

No child is issued before the bound of its parent is known. The running
best is compared and updated in one cycle.

Memories
========

All 16 memories are single-port fakeram macros of the kit, each behind a
wrapper. A macro cannot read and write in one cycle, and a write replaces
the word (the kit's behavioural model, which ORs writes, is replaced in
simulation by a project model). Read data is registered next to the macro.

Each wrapper clocks its macro through a clock gate of its own
(``clock_gate``, test enable on ``scan_en``) whose enable is the access
(``ce``) ANDed with the enable of the unit's root gate, so a macro sees a
clock edge only in a cycle in which it is read or written, and in every
cycle of scan shift. The gate takes the core clock ahead of the root gate,
which gives the same edges as gating the unit's clock but keeps the macro
clock one gate delay earlier (Clock tree). ``ce`` still drives the
macro's ``ce_in``. The read-data register stays on the unit's clock and
loads in the cycle after a read, as before. The kit's views charge the
clock pin's internal power (1.345 pJ an edge) whether ``ce_in`` is high or
not, so without these gates each macro drew 2.58 mW on the workload for
its whole search.

.. list-table:: Accesses of each macro on the workload (two reports of four matrices, 4,992 nodes)
   :header-rows: 1
   :widths: 22 78

   * - memory
     - accesses
   * - Gram bank
     - 4 reads a node and 4 a pre-pass beam (16 a matrix), and 4 writes a
       matrix, all eight banks together
   * - beam-gain table
     - one write of a pre-pass beam, and one read a node or bulk item
       that needs the gains of its beam, in the table of the beam's
       parity
   * - candidate stack
     - one write a push and one read a pop, all four macros together
   * - report buffer
     - one write and one read a result word of its slot

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - memory
     - macros
     - wrapper
     - organization
   * - Gram store
     - 8 x ``fakeram_256x64``
     - ``sram_256x64``
     - Bank ``i`` holds row ``i``. Address ``{buf, matrix[4:0], w[1:0]}``
       with buffer A at ``buf = 0`` and B at 1, 80 words used in each.
   * - beam-gain table
     - 2 x ``fakeram_256x128``
     - ``sram_256x128``
     - Table ``l & 1``, address ``8 matrix + (l >> 1)``, 160 words used in
       each. Only the report being searched is kept.
   * - candidate stack
     - 4 x ``fakeram_256x128``
     - ``sram_256x128``
     - One entry a candidate at the same address in all four, last in
       first out.
   * - report buffer
     - 2 x ``fakeram7_128x64``
     - ``sram_128x64``
     - Report slot ``s`` uses macro ``s``, address = matrix index.

.. list-table:: Word formats
   :header-rows: 1
   :widths: 22 78

   * - memory
     - word
   * - Gram bank
     - ``[31:0]`` column ``2w``, ``[63:32]`` column ``2w + 1``, each as
       ``{im[15:0], re[15:0]}``.
   * - beam-gain table
     - ``{gain3, gain2, gain1, gain0}``, 32 bits each, with the 24-bit
       gain in the low bits and the rest 0.
   * - report buffer
     - The result word.

Candidate stack entry
---------------------

An entry is 512 bits at one address of the four stack macros, with bits
``128k + 127 .. 128k`` in macro ``k``. Bits not listed are 0, and a level-1
entry uses only the fields of macro 0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - 1:0
     - rank minus 1
   * - 3:2
     - level of the candidate, 1 to 3
   * - 7:4
     - beam l (i11)
   * - 9:8
     - i13
   * - 11:10
     - n (i2)
   * - 29:12
     - partial capacity, Q6.12
   * - 47:30
     - bound, Q6.12
   * - 72:48
     - ``d`` of the newest factor row, 25 bits
   * - 77:73, 82:78
     - ``e_1``, ``e_2``
   * - 144:128, 161:145
     - ``rm_1``, ``rm_2``
   * - 185:162, 209:186
     - ``l_21``, real and imaginary parts
   * - 279:256, 303:280
     - ``l_31``, real and imaginary parts
   * - 407:384, 431:408
     - ``l_32``, real and imaginary parts

The entry keeps ``d`` of its newest row rather than its reciprocal. The
reciprocal is formed (by an exact restoring division) once a popped parent
survives its bound check, because the bulk items push up to 96 entries
at one a cycle and a divider at that rate would cost more than it saves.

The stack never holds more than 104 entries. The bulk items push at most
96 level-1 candidates (32 for each of ranks 2 to 4), and every deeper entry
is pushed later and so lies above all of them. A level-1 entry is therefore
popped only when no deeper entry is on the stack, and at most four parents
are in flight, each with at most 3 children to push. A deeper parent pushes
at most one child for the entry it removes. The depth is thus at most
``96 - p + 3 p`` with ``p`` of 4 or fewer, which is 104, well below the
256 entries of the macros.

Clocks, resets and modes
========================

The block is built in two speed grades, which differ only in the frequency
of ``core_clk`` on ``clk_core`` and in the crossing bound that follows
from it. ``core_clk`` runs at 1105.92 MHz, nine times the 122.88 Msps NR
rate, in release 3.0, and at 983.04 MHz, eight times that rate, in the
standard grade of releases 1.0 to 2.0. ``reg_clk`` on ``clk_reg`` has a
period of 16.276 ns (61.44 MHz) in both grades and is asynchronous to
``core_clk``. The constraints take the grade as one setting, ``GRADE``,
which sets the core period and the crossing bound.

.. list-table:: Speed grades in mode ``func``
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - ``GRADE``
     - release
     - ``core_clk``
     - period
     - crossing bound
     - ratio to ``reg_clk``
   * - 1106 (default)
     - 3.0
     - 1105.92 MHz
     - 904.22 ps
     - 0.9 ns
     - 18:1
   * - 983
     - 1.0, 1.1, 2.0
     - 983.04 MHz
     - 1017.25 ps
     - 1.0 ns
     - 16:1

In mode ``shift`` both clocks run at 10 ns from their own ports with
``scan_en`` and ``test_mode`` at 1, in either grade. In mode ``func``
``scan_en`` and ``test_mode`` are 0.

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. Datapath registers have no reset, and
control registers take the synchronized reset synchronously, so that every
flop but the synchronizers and four port flops is a scan flop. The
registers of the register domain, and its copies to and from the core, take
the reset through one more flop, so that an assertion close to an edge
reaches all of them at the same edge. The two acknowledges take the
synchronizer's output as well, which can withhold an acknowledge but never
raise one without its copy. The
crossings between the two domains are four-phase handshakes with two-stage
synchronizers, and the data they carry is held stable from acknowledge
until the request falls. In mode ``func`` their paths, and those from the
two reset pins to their synchronizers, are bounded by the crossing bound
of the grade, which is one core period rounded down to 0.1 ns. In mode
``shift`` the crossings are bounded at 0.9 ns in both grades.

Every unit has a root clock gate that stops it when it has no work, and
every macro a gate of its own that opens only for an access (Memories).
Synthesis adds gates on register banks, so that at least 90% of the flops
are gated. Every root gate is forced open while its domain's synchronized
reset is asserted and for 4 cycles after it is released, because a gate
that closes in reset would leave synchronously reset flops uncleared.

Floorplan
=========

Outline
-------

The core is a rectangle 1.5 times as wide as high, sized for 50%
utilization at the floorplan. Utilization is the area of standard cells
and macros over the core area, as the flow counts it from the LEF views,
with scan flops swapped and taps placed and before any repair. The outline
was sized from the two-lane netlist of commit 66d7bbc, and the sizes below
are derived from it.

.. list-table:: Outline, commit 66d7bbc
   :header-rows: 1
   :widths: 40 24 36

   * - quantity
     - value
     - derivation
   * - macro area
     - 14,767 um2
     - 8 x 702.24 + 6 x 1,404.48 + 2 x 361.15
   * - standard-cell area at the floorplan
     - 9,944 um2
     - after the scan swap (12,795 flops), with 3,876 taps in the base
   * - core, base
     - 272.16 x 181.44 um
     - 49,381 um2 for 50%, 1.5 : 1, 5,040 sites by 672 rows
   * - die, base
     - 276.48 x 185.76 um
     - core set 2.16 um inside the die on every side
   * - east strip given up in rev2
     - 11.06 um
     - 4% of the base die width
   * - die and core width, rev2
     - 265.42 um and 261.10 um
     - core 47,374 um2
   * - utilization at the floorplan
     - 50.0% base, 52.1% rev2
     - measured by the flow
   * - utilization after placement
     - 50.6% base, 52.8% rev2
     - measured by the flow
   * - cell area still allowed in rev2
     - about 1,500 um2
     - 56% of 47,374 um2 less the placed area, for the tree and repair

The margin of 2.16 um is a whole number of rows (8) and of M4 tracks (45),
and so is the core height. Macros flush with the north and south core edges
therefore have their M4 pins on track. Rev2 keeps the netlist, every macro
and every west, north and south pin of the base, and its utilization must
stay at or below 56% at every stage, routed included. Both outlines are
reported from the floorplan on.

.. list-table:: Utilization of the frozen netlist, each outline over its own core
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - runs
     - base
     - rev2
   * - floorplan
     - 030, 031
     - 50.2%
     - 52.3%
   * - placement
     - 030, 031
     - 50.9%
     - 53.0%
   * - clock tree, repaired
     - 030, 031
     - 51.9%
     - 54.2%
   * - routed
     - 030, 031
     - 52.0%
     - 54.4%

The routed rev2 leaves about 760 um2 of cell area under the 56% ceiling.

Macros
------

The data flows west to east and then south. Macros stand in pairs along
the north and south core edges, flush with the edge. The left macro of a
pair is mirrored (MY) and the right one is not (R0), so both pin edges
(M4) face the 12 um channel between them. The channels hold no rows,
because a row narrower than 14 um beside a macro gets no tap. The macros
are 16.72 um wide, and ``fakeram_256x64`` is 42.0 um high,
``fakeram_256x128`` 84.0 um and ``fakeram7_128x64`` 21.6 um.

.. list-table:: Macro pairs, lower left corner in um from the core's lower left corner
   :header-rows: 1
   :widths: 30 12 12 14 14

   * - pair
     - edge
     - y
     - x of the MY macro
     - x of the R0 macro
   * - Gram banks 0 and 1
     - north
     - 139.44
     - 0.00
     - 28.72
   * - Gram banks 2 and 3
     - north
     - 139.44
     - 45.44
     - 74.16
   * - beam-gain tables 0 and 1
     - north
     - 97.44
     - 114.88
     - 143.60
   * - stack macros 0 and 1
     - north
     - 97.44
     - 160.32
     - 189.04
   * - stack macros 2 and 3
     - north
     - 97.44
     - 205.76
     - 234.48
   * - Gram banks 4 and 5
     - south
     - 0.00
     - 0.00
     - 28.72
   * - Gram banks 6 and 7
     - south
     - 0.00
     - 45.44
     - 74.16
   * - report buffers 0 and 1
     - south
     - 0.00
     - 150.00
     - 178.72

The eight Gram banks form two rows of four at the west end. The band of
97.44 um between the rows holds Gram ingest at the west edge and the
projection lanes at the centre of the eight banks, so that the 512-bit
read bus is short and even. The factor and bound unit sits east of the
lanes. East of the north Gram row a gap of 24 um holds the register port,
the reset synchronizers and the crossings, under the register pins. The
six ``fakeram_256x128`` macros follow on the north edge, the beam-gain
tables beside the factor unit and then the stack, with search control below
them. The report buffers stand on the south edge east of the report pins,
with report assembly around them. The last macro ends 251.20 um from the
core's west edge, 9.90 um inside the rev2 core, and nothing lies in the
east strip.

Pins
----

The east edge carries no pins. The other pins are spread evenly over the
stretches below, which depend only on the macro rows, so rev2 keeps them.
Each pin is then moved to the nearest routing track, and the positions
that result are listed in the Qujing-PMI integration notes.

.. list-table:: Pins, in um from the core's west or south edge
   :header-rows: 1
   :widths: 10 58 8 24

   * - edge
     - pins
     - layer
     - stretch
   * - west
     - ``gram_valid``, ``gram_last``, ``gram_ready``, ``gram_data``
     - M4
     - 56.72 to 124.72, middle of the Gram band
   * - north
     - ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``, ``clk_reg``, ``rst_reg_n``
     - M5
     - 92.38 to 113.38, over the register gap
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5
     - 63.66 to 72.66, over the second Gram channel
   * - north
     - ``clk_core``, ``rst_core_n``
     - M5
     - 136.60 to 138.60, over the first channel of the wide row
   * - south
     - ``rpt_start``, ``rpt_ready``, ``rpt_valid``, ``rpt_last``,
       ``rpt_done``, ``rpt_data``
     - M5
     - 108.00 to 146.00, west of the report buffers

The two reset synchronizers are placed in the rows nearest their pins,
``u_core_reset`` about 30 um west of ``rst_core_n`` in the register gap
and ``u_reg_reset`` beside it, with the inverter between each
synchronizer's last stage and its test bypass. A raw reset ahead of its
synchronizer clears the whole domain on a glitch, so its nets stay short
and are routed at double spacing on M2 to M7 (``flow/global_route_prepare.tcl``).
Left to the placer, the core synchronizer's stages lay 100 um apart and its
raw reset ran 240 um, and the router warned at the tree, at global route
and in the ECO layout that switching neighbours could move that net by 0.67
to 0.78 of the supply (layouts built at commit b635f77).

Power
-----

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 30 56

   * - layer
     - width
     - placement
   * - M1, M2
     - 0.018 um
     - rails on every row
   * - M5, M6
     - 0.12 um, 0.288 um
     - one VDD and VSS pair every 10.8 um
   * - M5 over the macros
     - 0.12 um
     - one pair every 2.16 um, joined to the macros' M4 supply pins and
       to M6
   * - M7
     - 0.544 um
     - one pair every 10.8 um, joining M6 to M8, which both run east to
       west
   * - M8, M9
     - 1.6 um
     - one pair every 10.8 um, the M9 straps are the supply pins

Signals route on M2 to M7. The static drop must stay within 2% a rail at
the workload, with 1.5 mW (``fakeram_256x64``), 2.5 mW
(``fakeram_256x128``) and 1.0 mW (``fakeram7_128x64``) added to each
macro's own power. A macro is 16.72 um wide and draws most of the block's
current through its M4 pins, which run east to west every 0.768 um. The M5
straps over it cross every pin about eight times, and M7 straps every
10.8 um keep the current's path along the thin M6 straps under 5.4 um.
The drop is given for each routed outline in the README.

Spare cells
-----------

Spare cells let a late functional fix be made in the metal layers alone.
They are placed in groups before detailed placement, one group at the
centre of each square of 45 um of the base core (7 columns by 5 rows, 35
groups). Rev2 takes the same 35 groups over its narrower core, so the spare
cells keep their names in both outlines. Every instance is named
``spare_<column>_<row>_<kind><index>``, which a later ``[frozen]`` table can
except as ``spare_*``.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - use
   * - ``INVx2``
     - 2
     - inversion, or a buffer as a pair
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a changed condition of one or two terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a condition of two products or sums
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one of the inverters, since the kit has no mux cell
   * - ``BUFx4``
     - 1
     - a drive or delay fix
   * - ``DFFHQNx1``
     - 1
     - an added state bit
   * - ``TIELOx1``
     - 1
     - ties every input of the group low

A group holds 12 cells and 1.33 um2, and the 35 groups 420 cells and
46.4 um2, 0.4% of the standard-cell area. One group covers a fix of the
usual size in control logic, a changed condition of up to four terms with
its register, and the 35 groups let each unit take several fixes without
borrowing a group across the block. The pitch bounds the wire of a fix. No
register is more than about 45 um (half the pitch in each direction) from a
group, and a 45 um wire on M3 adds about 6 ps and 7 fF to a path, under 1%
of the core period in either grade.
The gates are kept from repair by ``dont_touch``; the flop is left free,
because the clock tree builder stops on a ``dont_touch`` flop. The flops'
clock pins are tied low, so the timer reports them as unclocked, and the
placement check accepts that for the spare flops alone. Release 1.1 uses an
``INVx2`` and a ``NOR2x1`` of group ``spare_1_1`` and the ``AO22x1`` of
group ``spare_2_1`` in both outlines, one group for each change, and
needed no kind that the groups lack (record ``runs/010_release_1.1_eco.rst``).

Clock tree
----------

Root clock gates (``ICGx*`` cells, test enable on ``scan_en``) stop each
unit in idle, which keeps idle cell power within 15% of full load. The root
gates see their clock about 250 ps before the leaf flops, so their enables
come straight from a flop, computed a cycle ahead and placed beside the
gate. The macros are clocked about 50 ps before the registers around them,
which covers their 50 ps hold requirement without buffer chains and adds
to their read paths. Each macro's gate is placed at the mouth of the
macro's pin channel, on the core side, and drives one buffer of the tree's
size beside it, which drives the clock pin. The gate takes its clock
through a tap buffer from the branch of the core clock's trunk, ahead of
the root gates, that brings the macro pin nearest 35 ps ahead of the
unit's registers at FF and no more than 110 ps ahead at SS. The tap buffer
keeps the wire to the gate off the trunk nets that feed the root gates. It
is placed a quarter of the way from the branch's driver towards the gate
(``CTS_MACRO_TAP_FRACTION``, ``flow/cts_done.tcl``), because beside the
drivers the 16 taps stood together at the clock entry and drew about 55%
of the current within 5 um of the worst point of the static IR drop
(1.94% in rev2 in release 2.0). Spread, they left a worst drop of 1.28% in
the first rev2 layout of release 3.0 (run 063). A gate behind the root gate
would add its own delay, 26 to 31 ps at SS, to the macro clock, which the
macros nearest the root gates could not make up. The lead is set at FF
because the trunk shares little of its path with the registers' tree, so
the derates take a larger share of it there than the placement estimate
shows. Its enable (``ce`` and the root gate's enable) is a few gates after
the unit's registers and has the rest of the cycle. Port flops sit on the
ordinary tree, near the mean clock arrival. After the tree, a port flop
that is clocked more than 25 ps after its clock's mean arrival is moved to
the input of its leaf buffer. Sign-off allows a port register at most 5% of
the period from the mean, 45.2 ps at 904.22 ps (50.9 ps at 1017.25 ps), and
with a limit of 35 ps in place of 25 ps a report register came out 51.0 ps
late on sign-off's parasitics. A register that only takes an input port is
then moved up its branch, through buffers but never past a clock gate,
until it is clocked at least 15 ps ahead of the mean at SS, but no more
than 25 ps, because the input budgets give no hold time (minimum input
delay 0 at the mean arrival).

The tree is built from LVT buffers. Release 3.0 must spend no more clock
energy a cycle than release 2.0, since its clock power limits are 2.0's
figures times 9/8 (7.78 mW in base and 8.39 mW in rev2), and the tree of
2.0's settings, clusters of 24 sinks within 40 um of ``BUFx12f``, ``BUFx8``
and ``BUFx4f``, read 7.853 mW in base (run 062). The leaf buffers draw
most of the clock power, and larger clusters need fewer of them. Both
outlines' trees therefore use clusters of 32 within 50 um, add ``BUFx2``
for the five or six flops behind each synthesis clock gate, and are built
with a slew aim of 37.5 ps given to the builder, the value it otherwise
takes from the libraries; without the aim, rev2's tree came out 35 ps
longer and took 2,716 hold buffers against its bound of 2,650. The builder
also used ``BUFx2`` as delay cells, where its model read about 50 ps less
than the timer, and so clocked base's report assembly about 50 ps late.
Every tree ``BUFx2`` that is not directly behind a synthesis gate
therefore becomes a ``BUFx4f``, and the tree is evened out on its own
skew (``repair_clock_tree``) before the port registers are placed on it.
A root gate whose registers come more than 10 ps after the mean of their
clock (``CTS_ROOT_GATE_LIMIT``) is moved up to the input of its driving
buffer while that brings them nearer. Base then draws 7.510 mW and rev2
7.313 mW, with the port registers within 19.1 and 17.2 ps of the mean at
SS (runs 094 and 095). In the release 3.1 layouts these read 7.294 and
7.318 mW and 36.7 and 28.3 ps (runs 106 and 107). Where the builder
leaves a ``BUFx2`` behind a synthesis gate on more than 20 loads, the ECO
makes it a ``BUFx4f``, because it would exceed the clock slew limit of
60 ps at TT. Every clock net below the root is routed
at double spacing on M2 to M7 (``flow/global_route_prepare.tcl``),
because at minimum spacing most of a wire's capacitance is to its
neighbours and the tree builder spaces only the nets near the root. It
lowered base's clock wire capacitance from 3.366 to 3.247 pF.

Hold repair after the tree works to a margin of 16 ps above the 8 ps
uncertainty. The margin covers the optimism of the placement estimate, on
which that repair runs. On the routed base layout of commit b635f77,
``scripts/hold_margin.tcl`` compared the fast-corner hold slack of the
18,452 endpoints within 60 ps of the limit on the placement estimate with
the same endpoints on the sign-off command's parasitics. The estimate was
0.3 ps better on average, at most 16.0 ps better for 99.9% of them and
31.7 ps for the worst. The flow's own extraction, which the ECO stage uses,
was at most 4.0 ps better for 99.9% and 5.6 ps for the worst, so the ECO
repairs to 5 ps. The few endpoints beyond the margin are repaired at
global route and in the ECO. In mode ``shift`` the same comparison on the
1.0 layouts of runs 040 and 041 (``make report-hold-margin MODE=shift``)
found about 520 endpoints within 60 ps. The flow's extraction was at most
3.1 ps better than sign-off there, and the placement estimate at most
33.5 ps better in base and 25.3 ps in rev2 (record 010).

At 1105.92 MHz base's repair at global route inserts 1,784 hold buffers,
most of them on the read data of the search control's stacks and the
factor unit's gain tables at SS, and base takes 2,839 against the bound of
2,600 (runs 094 and 096). The macro views are typical only, so a macro's
clock-to-output at SS is that of TT, while the lead of its clock over its
read registers grows with the slow corner and, for the macros hung near
the root, from at most 110 ps when the gate is hung to 153 to 188 ps on
global-route parasitics (record 014, Hold buffers at 20ff12e). The miss is
open in ``tb/pending``.

In the release 1.0 base layout at SS, with the 5% derates of the
constraints, ``core_clk`` reaches the registers 278 to 435 ps after its
port and the macros 222 to 323 ps after it, and ``reg_clk`` reaches its
registers at 175 to 209 ps (``make check-clock-tree``, run 030). Sign-off
reads 105.4 ps of skew and 72.0 ps of port skew in base, and 94.2 and
65.8 ps in rev2 (runs 030 and 031). The insertion delay of each clock at SS, TT and FF is given in the
Qujing-PMI integration notes.

Timing budget
-------------

The logic and wire of one ``core_clk`` stage get what is left of the
period after the setup uncertainty, the clock variation that pessimism
removal leaves, the scan flop's clock to output and setup, and the 5% late
derate on the logic and wire themselves. Both grades are derived the same
way, with the slowest scan flop.

.. list-table:: core_clk stage at SS, 0.63 V, 100 C, in ps
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 983.04 MHz
     - 1105.92 MHz
   * - period
     - 1017
     - 904
   * - setup uncertainty
     - -30
     - -30
   * - clock on-chip variation after pessimism removal
     - about -25
     - about -25
   * - scan flop clock to output and setup
     - -133 to -158
     - -133 to -158
   * - 5% derate on the rest
     - about -40
     - about -35
   * - logic and wire of one stage
     - about 760
     - about 655

A macro read takes 218 ps clock to output, 240 ps with the derate that the
typical-only macro views are given, so its data is registered next to the
macro. The port budgets are the same in both grades, so every
``core_clk`` port path is 113 ps shorter at 1105.92 MHz.

.. list-table:: core_clk port paths at SS, in ps
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - budget
     - 983.04 MHz
     - 1105.92 MHz
   * - west inputs to the first flop
     - 410 input
     - about 575
     - about 460
   * - last flop to the south outputs
     - 510 output
     - about 475
     - about 360
   * - ``rpt_ready`` to its registers, after the clock lost at the port
     - 460 input
     - about 430
     - about 318

The budgets are counted from a reference pin at the mean clock arrival, and
a port path gets no pessimism removal between that pin and its own
register, so it also loses the difference of their derated clock arrivals.
For ``rpt_ready`` the reference pin is clocked at 349.2 ps late-derated and
the capture register at 286.6 ps early-derated, about 19 ps ahead of the
mean, so about 62.6 ps of clock is lost at the port in place of the 25 ps
of the stage. With the setup uncertainty and 33.8 ps of flop setup,
904.22 + 286.6 - 349.2 - 460 - 30 - 33.8 = 317.8 ps is left for the data
path (design review, row T3). ``rpt_ready`` drives the load enable of the
south output register directly and, through the pop of the report queue,
the queue's count and read pointer (``rtl/report_assembly.sv``), as well as
``rpt_done`` and the state of the report assembly on the last word. The
adder of the count makes its longest path, 388.1 ps of logic to
``queue_count[2]`` in release 2.0. The west and south rows do not count the
clock lost at their ports. Sign-off does, and release 2.0's paths on those
ports, scaled to 904.22 ps, kept at least +110.7 ps (design review, row
T4). The register port is on ``reg_clk`` in both grades and has about
8.9 ns on each side of its 7.3 ns budgets. Figures on macro paths rest on
typical-only timing views and are estimates.

Search control keeps the stack pointer, the pointer minus one and a
registered empty flag, so that a push or pop is a plain select, and the
four stack macros take their address from a second copy of the pointer pair
placed beside them. Each Gram bank's address mux selects on the bank's own
drain enable, so the read enable of the array drives two gates a bank.
Routed and signed off at 983.04 MHz (release 1.0), the worst setup slack
at SS is +41.9 ps in base and +31.5 ps in rev2, both estimates because
macro paths take part, and the worst hold slack at FF is +13.9 ps and
+9.0 ps (runs 030 and 031). The run record *Timing closure history* gives
the paths that set these structures and the figures of each stage.

The worst routed paths of release 3.0 at 1105.92 MHz, with its setup and
hold slack in both outlines, are given in the run record of its timing
closure.

Test
====

The design is full scan. Every flop but eight is swapped to an ``SDFH*``
cell after the floorplan, before the utilization is measured, and every
clock gate takes ``scan_en`` on its test enable. After global placement the
flops are chained by location, as a snake over 8 um bands of rows, into 22
chains of one clock each. Once the clock tree is built, the chains are
stitched again (``flow/scan_restitch.tcl``). The flops on one leaf net (a
leaf buffer or a leaf clock gate) form a group, the groups of ``core_clk``
are sorted by their mean clock arrival at SS, latest first, and cut into
chains 1 to 21 of nearly equal length. Within a chain, each link goes to
the nearest group among those that arrive no more than 5 ps after the
latest group left, and within a group to the nearest flop. A shift link
then captures no later than it launches, give or take 5 ps, and never
crosses between root clock branches whose latencies differ by up to
140 ps. Each outline has its own tree and so its own chain order. The kit's scan flop has only an inverting output,
so each chain inverts at every link. The last flop of a chain reaches
``scan_out`` through an AND gate with ``scan_en``, so ``scan_out`` is 0 in
mode ``func``. No chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains of the release 1.0 layouts (runs 030 and 031)
   :header-rows: 1
   :widths: 20 20 30 30

   * - chain
     - clock
     - flops, base
     - flops, rev2
   * - 0
     - ``reg_clk``
     - 305
     - 305
   * - 1 to 21
     - ``core_clk``
     - 587 to 604
     - 582 to 605

The eight flops outside the chains are the two flops of each reset
synchronizer (``u_core_reset``, ``u_reg_reset``) and the four port flops
with asynchronous clear: ``gram_ready``, ``rpt_valid``, ``rpt_done`` and
``reg_ack``. In ``test_mode`` each synchronized reset follows its pin, so
the tester controls the resets directly. The select is an inverter and an
``AO22x1`` instantiated from the kit, because synthesis otherwise merges it
into a gate whose consensus term case analysis cannot cut, and the raw
reset would then reach every control flop in mode ``func``.

RTL freeze
==========

The RTL of release 1.0 was frozen at commit 11c14a8, and both outlines of
each release are built from one netlist. A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

Release 1.1 changed the function by a metal-only ECO on the 1.0 layouts,
and its patch is part of the RTL from release 2.0 on.

Release 2.0 adds the macro clock gates, for this reason. The sign-off
power check of release 1.1 on base gives 91.1 mW on the workload: 18.8 mW
of standard cells, 43.3 mW of Liberty power of the 16 macros, and 29.0 mW
that the specification's limits add for the macros (``power.macro_mw``).
Rev2 gives 19.2 + 43.3 + 29.0 = 91.5 mW. Each macro draws 2.58 mW of
clock-pin internal power, the same for all 16, because its clock stayed on
for the whole search while a Gram bank is accessed in about 4 of the 39
cycles of a node, a stack or gain-table macro once or twice a node, and a
report buffer about once a matrix. The gates need new base layers, so
2.0 is a full layout of both outlines from a new netlist, with the pins,
pin order and die of release 1.1.

Within release 2.0 the gates were then moved ahead of the root gates
(design review G2). With each gate behind its unit's root gate, the macros
that already hung on the root gate's output lost the gate's delay from
their clock lead, and their inputs took the hold buffers that put both
outlines over release 1.1's count (``runs/013_macro_gates_core_clock.rst``).

Release 3.0 changes no RTL. Synthesis runs at the period of the grade, and
at 904.22 ps it gives 60,543 cells (23,748 um2, macros included) from the
RVT and LVT cells of release 2.0, with no SLVT cell (61,043 before the
reset bound below). The node update stays 21 cycles, the running-best
compare one cycle and the node cost ratio 1.077. The only
other change to what synthesis builds is a bound of 400 ps on the paths
behind the core reset synchronizer (``tools/synth.tcl``). Layout builds the
reset's buffer tree from the synchronizer beside its pin, up to 430 ps at
SS, and synthesis, which does not see it, had merged the reset into deep
logic cones. Without the bound, rev2's worst path behind the synchronizer
read +4.9 ps at placement against the +50 ps that ``make check-reset-tree``
requires. The period less the tree and that target leaves about 424 ps. A
bound of 500 ps left +45.9 ps, and 400 ps gives +87.2 ps (run 066). The run
record *Release 3.0: timing and power closure at 1105.92 MHz* gives the
runs.

Release 3.1 changes the register port's reset, for this reason. The
synchronized register reset, asserted asynchronously, was a combinational
term of the snapshot and status load enables and the synchronous reset of
both acknowledges. A reset that reached a load enable before a copy edge
and the acknowledge after it raised the acknowledge over a copy that was
not made, so the core could search a report with the settings of the
report before, or drop a status transfer. ``make check-reset-race``
(``tb/qujing_reset_race_tb.sv``) makes the acknowledge take the reset one
edge late and fails on the release 3.0 port. Release 3.1 is a new layout
of both outlines from the new netlist, at the period, pins, pin order and
die of release 3.0.

Design decisions
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - decision
     - reason
   * - ``L D L^H`` with a reciprocal a layer, in place of a Cholesky factor
       with ``1/sqrt(d)`` by table and Newton step
     - ``d_k`` is what the capacity needs, a square root adds a table and
       a Newton step to the 24-cycle update, and the reciprocal can be
       formed after the prune decision, off that latency.
   * - The reciprocal is formed when a parent is popped, not before it is
       pushed
     - The bulk items push up to 96 entries at one a cycle.
   * - Level-1 candidates, rank-1 leaves and bound tables are evaluated as
       bulk items, one a cycle
     - They need no projection, so the array is not used for them.
   * - The pre-pass runs group by group, and the bulk items of a group are
       evaluated while the next group is projected
     - The array would otherwise idle while the bulk items of a matrix are
       evaluated, 208 cycles at full mask and rank limit 4.
   * - The prune decision of a node comes exactly 21 cycles after the
       array's last result
     - A fixed schedule of the factor row meets the 24-cycle limit with
       3 cycles to spare and needs no handshake inside the unit.
   * - ``LANES`` defaults to 2
     - It is the count nearest 50,000 placed cells, and its node cost
       stays within the 1.10 goal.
   * - Cross terms ``A_kj`` formed on the lanes, 8 multiply-accumulates
       each
     - No unit formed them, and a node of level ``k`` costs
       ``(64 + 8(k - 1)) / LANES`` cycles with them.
   * - Level-1 candidates come from the beam-gain table and are not nodes
     - The pre-pass already holds their gains, so 624 nodes a matrix
       remain.
   * - Bound from ``Gmax`` a group and co-phase, held in registers
     - The even and odd split of the beam-gain table never gives a
       parallel read for the bound, because beams of one group share
       parity.
   * - ``gram_last`` alone ends a report, and a count that differs sets a
       sticky flag
     - The estimator knows where its report ends, the matrix count
       register can disagree with it, and a report must never wait for
       beats that will not come.
   * - The estimator and the encoder discard their partial reports after a
       core reset
     - Otherwise the rest of an abandoned Gram report is taken as the
       start of the next one.
   * - Root clock gates forced open in reset and for 4 cycles after
     - A gate that closes in reset leaves synchronously reset flops
       uncleared.
   * - A mask of 0 skips the pre-pass and gives a word that is not valid
     - No precoder can be chosen, and the unpruned count ``N = 0`` stays
       exact.
   * - Project simulation models for all three macros
     - The kit's behavioural model ORs writes and the ``fakeram7_128x64``
       model is an empty stub.
   * - Control flops take the synchronized reset synchronously
     - The kit's only flop with a clear has no scan pins.
   * - Macros in mirrored pairs on the north and south core edges, with
       their pin edges facing a channel without rows
     - Both macros of a pair reach their logic through one channel, and a
       row narrower than 14 um beside a macro would get no tap.
   * - Pins and macros placed by offsets from the core's lower left corner
     - Rev2 then keeps every west, north and south pin and every macro of
       the base without a script of its own.
   * - Macros clocked about 50 ps ahead of their registers
     - It covers their hold requirement without buffer chains, for which
       rev2 has no room under its 56% ceiling.
   * - Port budgets counted from the mean clock arrival, and late port
       registers moved up their clock branch
     - The insertion delay then does not come out of the budgets, and
       the port registers stay within the port skew that sign-off allows.
   * - Stack pointer kept with the pointer minus one and an empty flag,
       and copied beside the stack macros
     - A single pointer through one adder missed setup by 301.8 ps at the
       first placement (run 002).
   * - Each Gram bank's address mux selects on its own drain enable
     - The array's read enable on every bank's mux missed setup by 74.8 ps
       (run 003).
   * - M5 supply straps every 2.16 um over the macros, and M7 to M9 every
       10.8 um
     - The grid with fewer straps gave a static drop of 3.95% (run 010),
       and this one 1.18% in base and 1.21% in rev2 (runs 030 and 031).
   * - Scan chains stitched again along the built tree, by leaf group and
       clock arrival
     - Chains stitched by location before the tree crossed between branches
       whose latencies differ by up to 140 ps, and 5,425 of the 7,857 hold
       buffers of the base layout of commit b635f77 lay on scan inputs.
   * - Hold repair margin of 16 ps, from the measured optimism of the
       placement estimate
     - The earlier 20 ps had no derivation, and every picosecond of margin
       costs buffers on thousands of short paths.
   * - Registers that only take an input port clocked ahead of the mean
     - The input budgets give no hold time, so a late port register needs
       a chain of delay cells.
   * - Reset synchronizers placed at their pins, raw resets at double
       spacing
     - A glitch coupled onto a raw reset clears the whole domain in
       mid-report.
   * - 35 spare groups at a 45 um pitch, with the same names in both
       outlines
     - A late fix can then be made in metal alone, within about 45 um of
       any register.
   * - Test-mode reset select built from kit cells (an inverter and an
       ``AO22x1``)
     - Synthesis otherwise merges it into a gate whose consensus term case
       analysis cannot cut, and the raw reset would then reach every
       control flop in mode ``func``.
