Timing closure history
======================

This record collects how setup and hold were closed at 983.04 MHz, from
the first synthesis to the signed-off outlines of the frozen RTL (commit
11c14a8). The runs behind it have records of their own, and their figures
are in the run table.

Method
------

Long paths were cut in the RTL at the first placed run, with scan, clock
gates, OCV and uncertainty in, until the worst slow-corner path was within
5% of the period (51 ps). Hold was left to repair after the clock tree,
except at the macros, which are clocked about 50 ps ahead of their
registers instead of taking hold buffers.

Synthesis
---------

The first synthesis (commit c14f089, run 001) estimated a miss of 38 ps at
two lanes, on the south output ports (``rpt_valid``, ``rpt_last``,
``rpt_data``) by 30 to 38 ps. These were followed up at placement.

Stack pointer
-------------

The first placement of commit 66d7bbc (run 002: ideal clocks, placement
parasitics, before repair) missed setup at SS by 301.8 ps in the base
outline, with a TNS of -1,622 ps::

    -301.8  u_search_control.stack_pointer[8] -> stack_pointer (loop)
    -181    u_search_control.stack_pointer[2] -> g_stack[3].u_stack.u_macro addr_in

All 14 failing endpoints were the stack pointer of search control and the
enable and address pins of the four stack macros, about 110 um away. The
pointer was updated through one adder for +1 and -1, and a compare with
zero fed both that adder and the macro enable. Search control now keeps
the pointer, the pointer minus one and a registered empty flag, so that a
push or pop is a plain select, and the macros take their address from a
second copy of the pointer pair placed beside them (commit 684da95).

The specification stated that with this change the placement met setup
at SS with 24.2 ps to spare in the base outline and 26.0 ps in rev2. The
run table has no run with these figures. Its placements of commit 684da95
are runs 003 (base, -74.8 ps) and 004 (rev2, +16.6 ps).

Gram bank enable
----------------

The base placement of commit 684da95 then missed by 74.8 ps on the read
enable of the projection array, which selected the address mux of every
Gram bank (about 80 loads over both Gram rows) and was buffered as one
chain of 16 repeaters. Each bank's address mux now selects on its own drain enable
(commit 30f5914), and the placements of runs 005 and 006 met setup with
+40.4 ps (base) and +20.4 ps (rev2). The worst paths were then the lane
multipliers and the correction products of the factor unit, limited by
logic depth rather than wire. Record *Placed timing at the slow corner*
gives the paths.

Routed layouts
--------------

The first routed base (commit 30f5914, runs 007 to 010) came out of the
clock tree at -232.4 ps and was repaired to +26.7 ps, with 7,678 hold
buffers and 564 more at global route, about 90% of them on scan links
between flops on different leaves. Sign-off read +30.5 ps of setup and
+5.5 ps of hold (run 010).

On the frozen RTL the port registers are moved up their clock branch after
the tree when they are clocked more than 35 ps after their clock's mean
arrival (commit 18c19e3), which holds the port skew that sign-off limits.
The tree then left -43.4 ps (base) and -39.8 ps (rev2) before repair, and
repair added 6,712 and 6,396 hold buffers, and global route 1,129 and
1,051 more (record *Routed outlines of the frozen RTL*).

.. list-table:: Worst setup slack at SS, ps
   :header-rows: 1

   * - stage
     - runs
     - base
     - rev2
   * - placement of 66d7bbc
     - 002
     - -301.8
     - not placed
   * - placement of 684da95
     - 003, 004
     - -74.8
     - +16.6
   * - placement of 30f5914
     - 005, 006
     - +40.4
     - +20.4
   * - sign-off of the first routed base, 30f5914
     - 010
     - +30.5
     - 
   * - placement of the frozen RTL, 18c19e3
     - 012, 013
     - +10.1
     - +5.5
   * - clock tree of the frozen RTL, repaired
     - 014, 015
     - +19.5
     - +28.8
   * - sign-off of the frozen RTL
     - 020, 021
     - +47.3
     - +36.6

Figures of commit 66d7bbc
-------------------------

Until the outlines of the frozen RTL were routed, the specification gave
these figures of commit 66d7bbc. The two-lane design synthesized to 56,149
cells with 12,803 flops and placed 59,616 cells in the base outline (about
59,600, taps and macros not counted). Its scan chains held 305 flops
(chain 0, ``reg_clk``), 595 each (chains 1 to 20) and 590 (chain 21), and
the testbench run ``+test=workload`` measured 38.82 cycles a node, as the
frozen RTL does.

Not checked
-----------

Neither RTL change had an equivalence proof against the RTL before it. A
module-level run on the stack pointer found the wrap case (512 pushes with
no pop), which was then made exact, and later runs were inconclusive. Both
changes gave the same ``node_cycles`` (38.819) on the top-level bench.
