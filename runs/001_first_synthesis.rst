First synthesis and the lane count
==================================

The full-size RTL of commit c14f089 was synthesized at the slow corner
(SS, RVT and LVT, 1017.25 ps) once for each lane count from 2 to 6, with
registers kept as the RTL names them and clock gates inferred on register
banks. The lane count was then set to the value that comes nearest 50,000
placed cells.

.. list-table:: Synthesis by lane count (commit c14f089)
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - logic cells
     - area um2 (macros included)
     - estimated miss at layout, ps
   * - 2
     - 59,150
     - 12,933
     - 46,217
     - 23,648
     - 38
   * - 3
     - 67,341
     - 13,726
     - 53,615
     - 24,789
     - 32
   * - 4
     - 72,996
     - 13,481
     - 59,515
     - 25,338
     - 51
   * - 5
     - 80,014
     - 14,274
     - 65,740
     - 26,367
     - 48
   * - 6
     - 81,257
     - 14,548
     - 66,709
     - 26,770
     - 172

Every lane count lies above the planned 50,000 cells, because the
Cholesky unit (about 5,100 registers), the projection pipeline (about
3,500 at two lanes) and the Gram write buffers (about 3,100) hold more
state than the plan's estimate of 6,500 um2 of cells assumed. Two lanes
come nearest, so ``LANES`` is 2. The lanes themselves are a small part of
the block: going from 2 to 6 lanes adds only about 1,600 registers.

At two lanes a node of level ``k`` costs ``36 + 4(k - 1)`` cycles and the
pre-pass beam 40, so an unpruned matrix takes 24,064 array cycles and the
unit bench measured 39.0 core cycles a node. The node-cost goal
(``node_cycles * lanes / (64 + 4 lanes)`` at most 1.10) then reads about
1.08, which leaves little room for overhead between matrices.

The worst estimated paths at two lanes are the south output ports
(``rpt_valid``, ``rpt_last``, ``rpt_data``), by 30 to 38 ps, before any
placement. They are followed up at the first placement.
