Placed timing at the slow corner
================================

Each run places the two-lane netlist in both outlines at 983.04 MHz, with
scan flops swapped and stitched, clock gates, 5% OCV derates and 30 ps of
setup uncertainty, and times it at SS 0.63 V 100 C with ideal clocks and
placement parasitics. The target for the first placement is a worst slack
no worse than -51 ps (5% of the period).

Stack pointer
-------------

The first placement of the full design missed by 301.8 ps. The 14 failing
endpoints were all in search control::

    -301.8  u_search_control.stack_pointer[8] -> stack_pointer (loop)
    -181    u_search_control.stack_pointer[2] -> g_stack[3].u_stack.u_macro addr_in
    -157    u_search_control.stack_pointer[2] -> g_stack[0].u_stack.u_macro addr_in

The pointer was updated through one ripple-carry adder that added +1 or
-1, a 9-bit compare with zero fed both that adder and the macro enable, and
the same nine flops drove the address of the four stack macros about 110 um
away. Search control now keeps the pointer, the pointer minus one and a
registered empty flag, so a push or pop is a plain select, and the macros
take their address from a second register pair that drives only the
address mux and is placed beside them (commit 684da95).

Gram bank enable
----------------

The placement of 684da95 then missed by 74.8 ps on a path that earlier
placements had met::

    -74.8   u_projection_array.gram_read_enable -> g_bank[0] ce_in
            (16 repeaters, two of them 94 and 182 ps on 12 to 18 fF)

The array's read enable selected the address mux of every Gram bank, about
80 loads spread over both Gram rows, and repair buffered it as one chain
that wandered across the block. Reads have priority over drains, so each
bank's address mux now selects on its own drain enable, and the read enable
drives two gates a bank (commit 30f5914). Every read and write sees the
same address as before.

Results
-------

.. list-table:: Placed worst slack at SS (ideal clocks)
   :header-rows: 1

   * - RTL
     - cells, registers (synthesis)
     - base WNS
     - rev2 WNS
     - worst base endpoint
   * - before the fixes (66d7bbc)
     - 56,149, 12,803
     - -301.8 ps
     - not placed
     - stack_pointer[8]
   * - 684da95
     - 56,376, 12,829
     - -74.8 ps
     - +16.6 ps
     - Gram bank 0 ce_in
   * - 30f5914
     - 56,837, 12,829
     - +40.4 ps
     - +20.4 ps
     - lane 1 multiplier

TNS is 0 in both outlines at 30f5914. The worst paths are now the lane
multipliers (coefficient register to half-product register, +20 to +55 ps)
and the Cholesky correction products (+26 to +54 ps), limited by logic
depth rather than wire. Both changes pass the top-level bench with the same
node_cycles (38.819). Neither change has an equivalence proof against the
RTL before it: a module-level run on the stack pointer found the wrap case
(512 pushes with no pop), which was then made exact, and later runs were
inconclusive.
