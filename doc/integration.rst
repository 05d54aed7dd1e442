============================
Qujing-PMI integration notes
============================

Qujing-PMI is one hard block on ASAP7, delivered in two outlines from one
netlist. The ``base`` outline is 276.48 x 185.76 um. The ``rev2`` outline
gives the east 11.06 um (4% of the base width) to the LDPC decoder and is
265.42 x 185.76 um. It keeps the netlist of the base, and its macros and
pins are where the base has them. The block contains 16 SRAM macros and
70,432 standard cells in base (70,226 in rev2), taps, decaps and fill not
counted, in the layouts built at commit b635f77. Its function, clocks and
floorplan are described in the Qujing-PMI specification, and its ports,
registers, handshakes and resets in the Qujing-PMI interface specification.

The delivered layout of each outline is the one written by its ECO stage
(``base_eco`` and ``rev2_eco``). Both gave SIGNOFF PASS in runs 022 and 023
of the run table, and every figure below names the run or the build that it
comes from.

Views
=====

``make handoff VARIANT=base`` (or ``VARIANT=rev2``) writes the views of the
delivered layout of that outline into ``build/handoff/base`` (or
``build/handoff/rev2``). It brings the ECO layout up to date first, so in a
clean checkout it runs the whole flow.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - view
   * - ``qujing.gds``
     - layout, top cell ``qujing``
   * - ``qujing.lef``
     - abstract (class BLOCK): outline, pins and obstructions
   * - ``qujing_ss.lib``, ``qujing_tt.lib``, ``qujing_ff.lib``
     - timing models of mode ``func`` at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``qujing.v``
     - routed netlist, with the scan chains, the clock tree and every
       buffer that repair added
   * - ``qujing.spef``
     - parasitics of the routed layout, as the flow extracted them
   * - ``qujing_func.sdc``, ``qujing_shift.sdc``
     - constraints of each mode as signed off

The GDS holds the 16 macros as instances of the cells ``fakeram_256x64``,
``fakeram_256x128`` and ``fakeram7_128x64``, and these cells are empty,
because the kit has no layout of its fakeram macros. The chip's GDS must
take them from the memories' own layout. Pin shapes are on datatype 251 of
M4, M5 and M9 (GDS layers 40, 50 and 90), with their labels on datatype 2
(base layout built at commit b635f77).

Each timing model is written in a session of its own corner, because with
several corners loaded the fast model took the slow corner's clock to
output. The models are built from the functional constraints without their
driving cells, which the top sets at its own ports. Their arcs include the
clock insertion delay of the block. In the base views written at commit
83bad20, for example, ``rpt_valid`` has a clock to output of 422, 302 and
234 ps at SS, TT and FF (record *Routed outlines of the frozen RTL*). The
macros have a typical view only, so every arc through a macro is an estimate
at SS and FF. The area in the models is not the die area (25,549 against
51,359 um2 in the TT model of the base), so the footprint must be taken from
the LEF.

The two SDC files are written at TT from ``constraints/func.sdc`` and
``constraints/shift.sdc``, with every port budget written against the
register clock pin that it refers to (see Port budgets). The folder also
holds the constraints from which the models were made (``views.sdc``), a
short timing report for each corner and the logs of each step.

Checks of the views
-------------------

``make handoff`` fails when a file of the table above is missing or empty.

Pins
====

The signal pins lie on the west edge (M4) and on the north and south edges
(M5), where the interface specification places their ports. The east edge
faces the LDPC decoder and has none. Positions are those of the delivered
layouts, and ``make pin-table`` writes the tables below again from their
DEFs.

.. include:: pins.rst

Supply
======

The block has one supply net, ``VDD`` at 0.7 V nominal, and its ground
``VSS``. Their pins are the M9 straps of the grid, listed in the supply
table of section Pins, which run north to south over the whole core and stop
short of the north and south die edges. The top must connect every strap of
both nets. M8 and M9 over the block carry only the block's own grid.

.. list-table:: Supply grid (``flow/pdn.tcl``)
   :header-rows: 1
   :widths: 14 18 16 52

   * - layer
     - direction
     - width, um
     - placement
   * - M1, M2
     - along the rows
     - 0.018
     - rails on every row
   * - M5
     - north to south
     - 0.12
     - one VDD and VSS pair every 10.8 um, and over each macro one strap
       every 2.16 um joined to its M4 supply pins
   * - M6
     - east to west
     - 0.288
     - one pair every 10.8 um
   * - M7
     - north to south
     - 0.544
     - one pair every 10.8 um, joining M6 to M8
   * - M8
     - east to west
     - 1.6
     - one pair every 10.8 um
   * - M9
     - north to south
     - 1.6
     - one pair every 10.8 um, the supply pins

The figures below are those of the README, from the sign-off runs 020 and
021 at the typical corner and the idle check (``make check-idle-power``) on
the same layouts. They rest on the macros' typical-only views and are
estimates. The drop counts each macro's own power plus the 1.5, 2.5 and 1.0
mW that the specification adds to ``fakeram_256x64``, ``fakeram_256x128``
and ``fakeram7_128x64``.

.. list-table:: Power and static drop at the workload
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - base
     - rev2
   * - power, all of it
     - 90.5 mW
     - 91.2 mW
   * - of which macros
     - 72.3 mW
     - 72.3 mW
   * - supply current, derived at 0.7 V
     - about 129 mA
     - about 130 mA
   * - static drop, worst rail
     - 1.20% (8.4 mV)
     - 1.18% (8.3 mV)
   * - standard-cell power in idle, against full load
     - 0.63 of 18.99 mW (3.3%)
     - 0.67 of 19.72 mW (3.4%)

Sign-off feeds each net at its M9 pins, so the block's drop is counted from
those pins. The drop of the top's grid up to those pins adds to it, and the
specification's limit of 2% a rail is shared between the two levels. At the
figures above the top may lose up to 0.80% (5.6 mV) in base and 0.82% (5.7
mV) in rev2 before the pins.

Keep-outs
=========

Signals are routed on M2 to M7, and M1 is used inside the cells only. The
supply uses M1, M2 and M5 to M9. The LEF abstract, as ``make handoff``
writes it, covers every layer from M1 to M9 with one obstruction over the
whole die, the pins excepted (checked on the base abstract of commit
b635f77), so the top routes no signal over the block below V9. Only V9 and
the Pad layer are free, and the top can bring its supply straps across the
block on Pad and drop V9 vias onto the M9 pins.

Wires reach the signal pins from outside the die, on the pin's own layer: M4
from the west, and M5 from the north and south.

Clocks
======

``clk_core`` (``core_clk``, 983.04 MHz) and ``clk_reg`` (``reg_clk``, 61.44
MHz) are asynchronous to each other and enter on the north edge. Each drives
its own tree down to the registers, and the root clock gates of ``core_clk``
stand beside its entry. The macros are clocked about 50 ps ahead of the
registers around them, which gives them their hold margin (specification,
section Clock tree).

Insertion delay
---------------

The table gives the latency from the clock pin to the clock pins of the
registers (12,521 on ``core_clk`` and 308 on ``reg_clk``), without the 5%
derate of the constraints, measured with OpenSTA on the routed netlist and
SPEF of the delivered layouts built at commit b635f77. The SPEF is the
flow's single extraction and is used at every corner. The command, for one
outline, is::

    make clock-latency VARIANT=base FLOW_RESULTS=<results folder of the flow>

which runs, for ``CORNER`` of SS, TT and FF::

    CORNER=SS NETLIST=<results>/base_eco/6_final.v SPEF=<results>/base_eco/6_final.spef \
      sta -no_init -no_splash -threads 1 -exit scripts/clock_latency.tcl

.. list-table:: Insertion delay in ps (minimum, mean, maximum)
   :header-rows: 1
   :widths: 16 10 37 37

   * - clock
     - corner
     - base
     - rev2
   * - ``core_clk``
     - SS
     - 276.9, 309.1, 370.6
     - 297.6, 316.0, 353.8
   * - ``core_clk``
     - TT
     - 199.1, 224.5, 275.6
     - 211.3, 228.2, 262.4
   * - ``core_clk``
     - FF
     - 155.9, 178.6, 224.9
     - 162.2, 180.4, 213.5
   * - ``reg_clk``
     - SS
     - 171.4, 174.8, 177.2
     - 174.2, 176.6, 181.8
   * - ``reg_clk``
     - TT
     - 124.3, 128.2, 129.7
     - 128.5, 131.5, 134.3
   * - ``reg_clk``
     - FF
     - 96.8, 102.6, 104.3
     - 102.6, 106.5, 109.0

The 16 macro clock pins on ``core_clk`` are reached at 175.6 to 269.8 ps
(mean 222.8 ps) at SS in base and at 212.3 to 266.9 ps (mean 235.8 ps) in
rev2. The own clock tree check (``make check-clock-tree``, record *Routed
outlines of the frozen RTL*) gives wider ranges, such as 246.6 to 389.1 ps
on ``core_clk`` at SS in base, because it applies the derates.

Port budgets
------------

The input and output delays of the interface specification count from the
mean clock arrival at the registers, not from the clock pin. The constraints
ask sign-off's helper for the register clock pin whose latency lies nearest
the mean of its clock at every corner, and give each budget with that pin as
its reference (``-reference_pin``). The SDC files of the hand-off name the
pin. In the functional SDC of the base, written from the layout of commit
b635f77, they are the clock pins of the registers
``u_search_control.g_stack[0].u_stack.rdata[24]$_DFFE_PP_`` (``core_clk``)
and ``u_register_port.applied_flags[1]$_DFFE_PP_`` (``reg_clk``), which
their clocks reach within 2 ps of the means of the table at each corner.

A neighbour therefore has the budget of the interface specification when its
registers are clocked at the same time as the block's mean arrival, that is,
when the top's tree delivers ``clk_core`` (or ``clk_reg``) to the block's
pin one mean insertion delay ahead of the neighbour's registers. A top that
is timed with the block's timing models needs no latency figure, because the
models carry it. The figures above serve to balance the top's tree.

Resets
======

``rst_core_n`` and ``rst_reg_n`` enter on the north edge, are asserted
asynchronously and are released through a synchronizer in the block, so in
mode ``func`` the top may release them at any time. Their order, their
minimum lengths and the first usable cycle after each are given in the
interface specification, sections Resets, Minimum lengths and First usable
cycle.

A core reset abandons the reports in flight. The channel estimator and the
CSI report encoder must then follow the rule of section Core reset alone of
the interface specification before the next ``rpt_start``.

Test
====

The block is full scan with 22 chains, each on one clock, and every clock
gate takes ``scan_en`` as its test enable. In mode ``shift`` both clocks run
at 100 MHz (10 ns) from their own pins, with ``scan_en`` and ``test_mode``
at 1, and the port budgets of that mode are given in the interface
specification, section Ports. In mode ``func`` both pins are 0, which also
holds every ``scan_out`` at 0. ``test_mode`` makes each synchronized reset
follow its pin (interface specification, section Test mode).

.. list-table:: Scan chains (``scripts/scan_chains.tcl`` on the layouts built at commit b635f77)
   :header-rows: 1
   :widths: 14 18 22 46

   * - chain
     - clock
     - flops
     - ``scan_out`` after shifting
   * - 0
     - ``reg_clk``
     - 305
     - inverted
   * - 1 to 21
     - ``core_clk``
     - 596 each
     - not inverted

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop
has only an inverting output, so each chain inverts once for every flop and
its output is inverted when its length is odd. Eight flops are outside the
chains: the two flops of each reset synchronizer and the port flops of
``gram_ready``, ``rpt_valid``, ``rpt_done`` and ``reg_ack``.

The chains are stitched by location after placement. The two outlines have
the same chain lengths, but the flops of a chain and their order differ, so
test patterns are made for each outline from its own netlist.

Differences in rev2
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - rev2
   * - die
     - 276.48 x 185.76 um
     - 265.42 x 185.76 um
   * - core
     - 272.16 x 181.44 um
     - 261.10 x 181.44 um
   * - utilization, routed (runs 020 and 021)
     - 52.6%
     - 54.8%
   * - standard cells (commit b635f77)
     - 70,432
     - 70,226
   * - supply straps on M9, each net
     - 25
     - 24
   * - setup slack at SS (an estimate), hold slack at FF (runs 020 and 021)
     - +47.3 ps, +14.9 ps
     - +36.6 ps, +14.6 ps
   * - clock skew and port skew at sign-off (runs 020 and 021)
     - 86.6 ps, 48.7 ps
     - 56.8 ps, 37.7 ps
   * - mean ``core_clk`` insertion delay at SS (commit b635f77)
     - 309.1 ps
     - 316.0 ps
   * - power and static drop at the workload (runs 020 and 021, estimates)
     - 90.5 mW, 1.20%
     - 91.2 mW, 1.18%

Both outlines come from the same synthesized netlist, and the macros and the
signal pins are in the same place. Placement, the clock tree, repair
buffers, the scan order and routing are each outline's own, so the routed
netlist, the SPEF and the timing models differ, and the top uses the views
of the outline that it builds.
