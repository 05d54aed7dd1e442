============================
Qujing-PMI integration notes
============================

Qujing-PMI is one hard block on ASAP7, delivered in two outlines from one
netlist. The ``base`` outline is 276.48 x 185.76 um. The ``rev2`` outline
gives the east 11.06 um (4% of the base width) to the LDPC decoder and is
265.42 x 185.76 um. It keeps the netlist of the base, and its macros and
pins are where the base has them. In the layouts of release 3.1 the block
contains 16 SRAM macros and 72,712 placed standard cells in base (run 106)
and 72,210 in rev2 (run 107), tap and spare cells included and decap and
fill not counted (``make check-cells``). Its function, clocks and
floorplan are described in the Qujing-PMI specification, and its ports,
registers, handshakes and resets in the Qujing-PMI interface specification.

Release 3.1 is delivered. It runs the core clock at 1105.92 MHz like
release 3.0 (see Release 3.0 below), changes how the register port takes
its reset (see Release 3.1), and is a new layout of both outlines, built at
commit bc3126e (record runs 106 and 107). Its pins, pin order, pin layers
and die are those of releases 1.0 to 3.0. Figures in these notes are
release 3.1's and name their run. The figures of releases 3.0 and 2.0
stand in their own sections only, and where no run of release 3.1 gives a
figure, the figure of release 1.0 (runs 030 and 031, commit b769081) is
given and named as such. Figures on macro paths, power and static IR drop rest on the
macros' typical-only views and are estimates. The older releases are
rebuilt as the README gives in section Releases.

Release 3.1
===========

Release 3.1 changes no port, budget, register or result. A register reset
now returns the registers to their reset values at the second ``clk_reg``
edge in reset, and a snapshot or status copy pending when the register
domain leaves reset is made at R4. An acknowledge to the core rises only at
an edge that makes its copy, so a register reset at a copy edge gives a
report the registers as programmed or the reset values (interface
specification, Resets and revision 3.1). The minimum length of
``rst_reg_n`` is unchanged. The layout is new, so the top takes all views
of release 3.1 together, in place of those of 3.0.

Release 3.0
===========

Release 3.0 is the faster speed grade of the block. Its function, ports,
budgets, registers, pins, pin order, pin layers and die are those of
release 2.0, and the top changes three things:

- ``clk_core`` is driven at 1105.92 MHz (904.22 ps, nine times the
  122.88 Msps NR rate) in place of 983.04 MHz. ``clk_reg`` stays at
  61.44 MHz, so the ratio of the two clocks is 18:1 in place of 16:1. The
  port budgets keep their values in ps (Port budgets below).
- The crossings between the two clocks, and the paths from ``rst_core_n``
  and ``rst_reg_n`` to their synchronizers, are bounded at one core
  period, 0.9 ns in place of 1.0 ns. A top that times the block flat, or
  constrains these paths itself, takes the new bound.
- The minimum length of ``rst_core_n`` is derived at the 18:1 ratio
  (interface specification, section Minimum lengths), and the top's reset
  controller must hold the reset for at least that length.

The layout is new, so the top takes all views of release 3.0 together. A
top that keeps the 983.04 MHz clock takes release 2.0.

The RTL is that of release 2.0, synthesized again at 904.22 ps. The top
sees the new layout in its clock insertion delay, its power and its static
IR drop. Each macro's tap buffer, which takes the macro's clock from the
trunk of the tree, is now placed a quarter of the way from its trunk
driver towards the macro's clock gate, where release 2.0 placed all 16
beside their drivers at the clock entry (commit 80f08aa). This takes the
worst point of the static drop away from the clock entry. Every clock net
below the root is routed at double spacing in both outlines.

Both outlines build their trees with one setting, which release 3.1
keeps. The table and the figures after it are those of the 3.1 layouts.

.. list-table:: Clock tree settings of release 3.1 (``flow/backend.mk``, runs 106 and 107)
   :header-rows: 1
   :widths: 28 36 36

   * - setting
     - base (run 106)
     - rev2 (run 107)
   * - sink clusters
     - 32 sinks within 50 um
     - 32 sinks within 50 um
   * - tree buffers
     - ``BUFx12f``, ``BUFx8``, ``BUFx4f``, and ``BUFx2`` directly
       behind the synthesis clock gates
     - the same
   * - slew aim of the tree builder
     - 37.5 ps, given
     - 37.5 ps, given
   * - after the builder
     - the tree evened out on its own skew; a root gate whose registers
       come more than 10 ps late moved up the trunk (none moved)
     - the same (the report assembly's and the report sequencer's gates
       moved)
   * - in the ECO
     - a clock ``BUFx2`` with more than 20 loads made ``BUFx4f`` (one,
       clock slew at TT 39.8 ps)
     - none to swap (clock slew at TT 47.4 ps)
   * - clock power at the workload (limits 7.78 and 8.39 mW)
     - 7.294 mW
     - 7.318 mW
   * - hold buffers (``make report-hold-buffers``, bounds 2,600 and 2,650)
     - 2,281
     - 2,165

Both outlines sign off at release 3.1 (SIGNOFF PASS in the record runs
106 and 107), and every own check of the project passes in both.

The mean arrival of ``core_clk`` at the registers at SS is 340.0 ps in
base and 349.4 ps in rev2 (table of Insertion delay below). Power at the
workload is 57.70 mW in base and 57.94 mW in rev2, and the worst static
drop 1.06% (``VSS``) in base and 1.16% (``VDD``) in rev2, against the
specification's limit of 2% a rail (see Supply).

Release 2.0
===========

Nothing that the top's logic sees changes: ports, budgets, registers and
results are those of revision 1.1 of the interface specification, and ID
still reads version 2. The abstract of each outline equals release 1.1's
in die, pins and supply pins (``make handoff`` compares it with the 1.1
LEF kept in ``tests/cases`` and fails on any difference, runs 056 and
057). The GDS, netlist, SPEF and the timing models change, since the
layout is new, so the top takes all views of one release together.

Each macro is now clocked through a clock gate of its own, which opens
only in a cycle with an access and in every cycle of scan shift. The gate
takes the core clock ahead of the root gates, stands at the mouth of the
macro's pin channel with the macro's clock buffer beside it, and is fed
from the trunk of the tree through a tap buffer near the clock entry.
Workload power falls from 91.1 mW to 51.9 mW in base and from 91.5 mW to
52.5 mW in rev2 (sign-off figure with the 29.0 mW that the limits add for
the macros, runs 054 and 055). In base, ``reg_clk`` reaches its registers
at a mean of 211 ps at SS, 39 ps later than in the first build of 2.0,
because the tree builder gave it 86 buffers in place of 53. The port
budgets count from the mean arrival, so the top needs no change for it.
The table gives the insertion delay of the release 2.0 layouts (commit
b0c6afe, runs 054 and 055), measured as in Insertion delay below.

.. list-table:: Insertion delay to the registers in ps (minimum, mean, maximum), release 2.0
   :header-rows: 1
   :widths: 16 10 37 37

   * - clock
     - corner
     - base
     - rev2
   * - ``core_clk``
     - SS
     - 306.1, 329.7, 357.6
     - 301.9, 321.8, 359.2
   * - ``core_clk``
     - TT
     - 220.4, 237.2, 257.1
     - 219.0, 231.5, 256.8
   * - ``core_clk``
     - FF
     - 172.7, 185.4, 200.8
     - 169.1, 181.6, 199.7
   * - ``reg_clk``
     - SS
     - 206.3, 211.2, 213.1
     - 160.2, 165.3, 170.3
   * - ``reg_clk``
     - TT
     - 148.3, 152.8, 154.5
     - 115.6, 119.5, 120.6
   * - ``reg_clk``
     - FF
     - 114.6, 119.4, 121.7
     - 89.5, 93.9, 95.1

The 16 macro clock pins of release 2.0 are reached at 185.2 to 282.6 ps
(mean 228.6 ps) at SS in base and at 169.7 to 278.3 ps (mean 223.8 ps) in
rev2.

Release 1.1
===========

Two things change for the top, both in the interface specification
(Revisions): the ID register reads version 2 in bits 15 to 8, and a
``gram_last`` inside a matrix that is dropped after the 20th sets OVERFLOW
and no longer FRAMING. Software that counts one error for each event
counts a cut 21st matrix once. Nothing else that the top sees
changes. The LEF, the pins, the supply pins and the obstructions of each
outline equal those of release 1.0 (``make handoff`` compares the new
abstract with 1.0's and fails on any difference, runs 044 and 045), and
the GDS differs from 1.0's only in the metal and via layers around the
three spares and the ten nets that were routed again (run record 010).
The timing models may differ by the delay of the changed paths, which lie
inside the block and reach no port. The GDS, netlist and SPEF of 1.1
differ from 1.0's in the metal layers and their connections only, so the
top takes all views of one release together and never mixes them.

Views
=====

``make handoff VARIANT=base`` (or ``VARIANT=rev2``) writes the views of the
delivered layout of that outline into ``build/handoff/base`` (or
``build/handoff/rev2``) and holds the abstract equal to release 1.1's. It
brings the layouts up to date first, so in a clean checkout it runs the
whole flow. ``make handoff-views`` with
``ECO_RESULTS`` set to a folder of delivered layouts writes the views of
that layout without rebuilding it.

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
   * - ``qujing_shift_ss.lib``, ``qujing_shift_tt.lib``,
       ``qujing_shift_ff.lib``
     - timing models of mode ``shift`` at the same corners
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
and one label for each supply net. The shapes were counted in the GDS of
release 1.0 (runs 030 and 031), which has 131 pin shapes on M4, 194 on M5
and one on M9 for every supply strap.

Each timing model holds one mode at one corner and is written in a session
of its own, because with several corners loaded the fast model took the
slow corner's clock to output. The functional models hold mode ``func``,
with ``scan_en``, ``test_mode`` and ``scan_in`` at 0, so they have no arcs
on the scan ports. The shift models hold mode ``shift``, with both clocks
at 10 ns and ``scan_en`` and ``test_mode`` at 1. They time ``scan_in`` and
``scan_out`` of each chain against the clock of that chain, and the other
ports against the budgets of that mode. The top times its functional paths
with the functional models and its scan ports with the shift models.
``scan_en`` and ``test_mode`` are constant in both modes, so neither model
has arcs on them.

The models are written from the constraints of each mode without their
driving cells (``views_func.sdc`` and ``views_shift.sdc``), since the top
sets its own drivers at its ports. Their arcs include the clock insertion
delay of the block. The output ``rpt_valid`` is a port flop outside the
chains, so it has the same arcs in both modes. The table gives its clock to
output in the base views of release 1.0, written from the layout of run
030, at the first entry of each table (clock slew 0 and a load of 2.9 fF,
the smallest of the table). It has not been tabulated for release 3.1.

.. list-table:: Clock to output of ``rpt_valid`` in ps, base, release 1.0 (run 030)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - early (rise, fall)
     - late (rise, fall)
   * - SS
     - 493.9, 484.5
     - 523.2, 513.2
   * - TT
     - 346.8, 342.6
     - 366.3, 361.7
   * - FF
     - 264.6, 263.0
     - 278.3, 276.2

The macros have a typical view only, so every arc through a macro is an
estimate at SS and FF. The area in the models is not the die area (25,259
against 51,359 um2 in every model of the base of release 1.0, run 030), so
the footprint must be taken from the LEF.

The two SDC files are written at TT from ``constraints/func.sdc`` and
``constraints/shift.sdc``, with every port budget written against the
register clock pin that it refers to (see Port budgets). The folder also
holds the constraints from which the models were made (``views_func.sdc``
and ``views_shift.sdc``), a short timing report for each model and the logs
of each step.

Checks of the views
-------------------

``make handoff`` fails when a file of the table above is missing or empty,
and then runs ``make check-handoff``, which reads the views as a top level
will. It checks base before rev2, because rev2's pins are held to the base
views.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - script
     - check
   * - ``scripts/handoff_abstract.py``
     - The LEF's size equals the die of the delivered DEF, and its pins
       equal the DEF's pins in name, direction, use, layer and shape, the
       two supply pins included. Obstructions cover the whole die on M1 to
       M7. For rev2 a second run holds every west, north and south pin of
       the rev2 LEF to the base LEF and finds no pin on the east edge or in
       the strip given up. A third run holds the LEF equal to that of
       release 1.1 of the same outline, kept in ``tests/cases``, in die,
       every pin with its use and shapes, and the obstructions of each
       layer.
   * - ``scripts/handoff_reads.py``
     - OpenSTA reads each of the six Liberty views with no warning and
       finds the cell ``qujing``. Each SDC file reads on the routed netlist
       with no warning in a session with an empty environment and no
       start-up file, after the kit's libraries are loaded, and holds only
       SDC commands, with no variable, no ``source`` and no call other than
       an object query.
   * - ``scripts/handoff_ports.py``
     - A test top instantiates the block from its LEF and Liberty. Its
       constraints are the block's port budgets, each moved by the clock
       arrival of the register that it refers to, since the top sees only
       the block's clock pin. For each mode and corner the worst setup and
       hold slack of every port at the top must be within 10 ps of the
       block's own flat timing on the routed netlist and SPEF. The bound
       covers the lumped pin load that the top's drivers see in place of
       the routed net behind the port.

The resets ``rst_core_n`` and ``rst_reg_n`` are not compared, because their
bound is a maximum delay without clock latency, which a model holds as a
check against the clock. ``scan_en`` and ``test_mode`` have no arcs (see
Views). ``make check-handoff-selftest`` runs the three scripts on bad copies
of the base views and expects each to fail: a pin moved in the LEF by 0.216
um, the same moved LEF against the 1.1 abstract, a rev2 pin moved against
the base, a Liberty view whose arc names a pin
that does not exist, an SDC that sources a file, a Liberty view with the
setup arc of ``rpt_ready`` removed, and an FF view that holds the SS delays.

The hand-off of release 3.1 is ``make handoff`` on the layout of each
outline of commit bc3126e (runs 108 and 109, on the layouts of runs 106
and 107). In both outlines the abstract equals the layout and the LEF of
release 1.1, and the six Liberty views and the two SDC files read without
a warning. Every west, north and south pin of rev2 equals the base's.
Both outlines pass every check. The largest difference of a port slack
between the top and the block is 8.52 ps in base (hold of ``rpt_ready``
at SS) and 3.26 ps in rev2 (setup of ``scan_out[10]`` at SS in mode ``shift``), against the 10 ps that the check allows.

.. list-table:: Port slacks, top against block, release 3.1
   :header-rows: 1
   :widths: 24 38 38

   * - figure
     - base (run 108)
     - rev2 (run 109)
   * - worst setup at SS, mode ``func``, block and top
     - +47.11 and +49.25 ps (``rpt_ready``)
     - +19.32 and +21.23 ps (``rpt_ready``)
   * - worst hold at FF, mode ``func``, block and top
     - +19.14 and +19.52 ps (``reg_wdata[2]``)
     - +16.60 and +15.47 ps (``reg_addr[2]``)
   * - worst hold of a scan port at FF, mode ``shift``, block and top
     - +24.12 and +23.09 ps
     - +22.24 and +21.86 ps
   * - largest difference over all ports, modes and corners
     - 8.52 ps (hold of ``rpt_ready`` at SS, modes ``func`` and ``shift``)
     - 3.26 ps (setup of ``scan_out[10]`` at SS, mode ``shift``)

The models leave out path exceptions given with ``-through`` or ``-to``,
as the tool that writes them warns, so a model can be tighter than the
block. No port differed by more than the figures above.

Pins
====

The signal pins lie on the west edge (M4) and on the north and south edges
(M5), where the interface specification places their ports. The east edge
faces the LDPC decoder and has none. Positions are those of the delivered
layouts, and ``make pin-table`` writes the tables below again from their
DEFs. Written from the layouts of release 3.1, they are unchanged.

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

The figures below are from the sign-off of the release 3.1 layouts (runs
106 and 107), on the workload at 904.22 ps at TT. Power counts each
macro's own power plus the 32.6 mW in all that the limits add for the 16
macros at 1105.92 MHz, 9/8 of the specification's 1.5, 2.5 and 1.0 mW for
``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_128x64``, and the
drop counts the same power.

.. list-table:: Power and static drop at the workload, release 3.1
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - base (run 106)
     - rev2 (run 107)
   * - power, all of it (limit 62 mW)
     - 57.70 mW
     - 57.94 mW
   * - of which macros
     - 37.61 mW
     - 37.62 mW
   * - of which clock (limit 7.78 and 8.39 mW)
     - 7.294 mW
     - 7.318 mW
   * - supply current, derived at 0.7 V
     - about 82 mA
     - about 83 mA
   * - static drop, ``VDD``
     - 0.98% (6.9 mV)
     - 1.16% (8.1 mV)
   * - static drop, ``VSS``
     - 1.06% (7.4 mV)
     - 1.05% (7.4 mV)
   * - share of the 2% left to the top, ``VDD`` and ``VSS``
     - 1.02% (7.1 mV), 0.94% (6.6 mV)
     - 0.84% (5.9 mV), 0.95% (6.6 mV)

Sign-off feeds each net at its M9 pins, so the block's drop is counted from
those pins. The drop of the top's grid up to those pins adds to it, and the
specification's limit of 2% a rail is shared between the two levels. The
top may therefore lose no more than the share in the table on each rail
before the block's pins: in base 1.02% on ``VDD`` and 0.94% on ``VSS``,
in rev2 0.84% and 0.95%.

In idle, standard cells draw 0.823 of 21.100 mW (3.9%) against full load
in base and 0.826 of 21.320 mW (3.9%) in rev2, on the workload at
904.22 ps (``make check-idle-power``, runs 106 and 107).

Keep-outs
=========

Signals are routed on M2 to M7, and M1 is used inside the cells only. The
supply uses M1, M2 and M5 to M9. The LEF abstract, as ``make handoff``
writes it, covers every layer from M1 to M9 with one obstruction over the
whole die, the pin shapes lying inside it, so the top routes no signal
over the block below V9. This was checked on the base abstract of release
1.0 (run 030), which the abstracts of release 3.1 equal in die, pins and
obstructions (runs 108 and 109).
Only V9 and the Pad layer are free, and the top can bring its supply straps
across the block on Pad and drop V9 vias onto the M9 pins.

Wires reach the signal pins from outside the die, on the pin's own layer: M4
from the west, and M5 from the north and south.

Clocks
======

``clk_core`` (``core_clk``, 1105.92 MHz in releases 3.0 and 3.1) and ``clk_reg``
(``reg_clk``, 61.44 MHz) are asynchronous to each other and enter on the
north edge. Each drives its own tree down to the registers, and the root
clock gates of ``core_clk`` stand beside its entry. Each macro is clocked
ahead of its unit's registers, by an aim of 35 ps at FF and no more than
110 ps at SS, which gives its inputs their hold margin (specification,
section Clock tree).

Insertion delay
---------------

The table gives the latency from the clock pin to the clock pins of the
registers (12,521 on ``core_clk`` and 309 on ``reg_clk``) and of the 16
macros, without the 5% derate of the constraints. It is measured with
OpenSTA on the routed netlist and SPEF of the release 3.1 layouts of
commit bc3126e (runs 106 and 107). The
SPEF is the flow's single extraction and is used at every corner. The
command, for one outline, is::

    make clock-latency VARIANT=base FLOW_RESULTS=<results folder of the flow>

which runs, for ``CORNER`` of SS, TT and FF::

    CORNER=SS NETLIST=<results>/base_eco/6_final.v SPEF=<results>/base_eco/6_final.spef \
      sta -no_init -no_splash -threads 1 -exit scripts/clock_latency.tcl

.. list-table:: Insertion delay in ps (minimum, mean, maximum), release 3.1
   :header-rows: 1
   :widths: 26 10 32 32

   * - clock, sinks
     - corner
     - base (run 106)
     - rev2 (run 107)
   * - ``core_clk``, registers
     - SS
     - 314.5, 340.0, 374.0
     - 322.2, 349.4, 375.8
   * - ``core_clk``, registers
     - TT
     - 222.4, 243.9, 267.1
     - 228.4, 248.8, 265.8
   * - ``core_clk``, registers
     - FF
     - 170.9, 190.5, 206.5
     - 173.1, 191.6, 203.2
   * - ``core_clk``, macros
     - SS
     - 194.4, 235.0, 295.1
     - 189.9, 252.1, 302.5
   * - ``core_clk``, macros
     - TT
     - 145.2, 171.8, 211.3
     - 141.4, 183.6, 216.0
   * - ``core_clk``, macros
     - FF
     - 118.0, 136.4, 163.7
     - 113.7, 145.0, 166.8
   * - ``reg_clk``, registers
     - SS
     - 185.9, 210.8, 214.7
     - 133.1, 159.7, 165.1
   * - ``reg_clk``, registers
     - TT
     - 135.9, 151.4, 153.7
     - 96.0, 113.2, 116.4
   * - ``reg_clk``, registers
     - FF
     - 107.4, 118.0, 121.1
     - 75.7, 87.8, 91.6

Each macro clock pin is reached through its own gate on the trunk of the
tree. The clock tree check (``make check-clock-tree``) gives wider ranges,
because it applies the derates.

Port budgets
------------

The input and output delays of the interface specification count from the
mean clock arrival at the registers, not from the clock pin. The constraints
ask sign-off's helper for the register clock pin whose latency lies nearest
the mean of its clock at every corner loaded, and give each budget with that
pin as its reference (``-reference_pin``). The SDC files of the hand-off
name the pin. They are written in a session of the TT corner alone, so
their pin is the one nearest the TT mean. The pins of release 3.1 are
those named in its own SDC files. In both SDC files of the base of release
1.0, written from the layout of run 030, they were the clock pins of the
registers ``u_gram_ingest.port_data[10]$_DFF_P_`` (``core_clk``) and
``u_register_port.applied_nodes[14]$_DFFE_PP_`` (``reg_clk``).

.. list-table:: Clock arrival at the reference pins of the base SDC files of release 1.0 (run 030) in ps, against the mean arrival of that layout
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 331.7 (mean 343.1)
     - 246.8 (mean 248.1)
     - 200.9 (mean 195.1)
   * - ``reg_clk``
     - 196.9 (mean 197.3)
     - 143.1 (mean 143.1)
     - 112.8 (mean 112.5)

There the ``core_clk`` pin was 11.4 ps ahead of the mean at SS and 5.8 ps
behind it at FF, so a top that timed its ports with those SDC files at SS
or FF took the budgets against a clock that much off the mean. The offset
of the release 3.1 pins has not been tabulated.

A neighbour therefore has the budget of the interface specification when its
registers are clocked at the same time as the block's mean arrival, that is,
when the top's tree delivers ``clk_core`` (or ``clk_reg``) to the block's
pin one mean insertion delay ahead of the neighbour's registers. A top that
is timed with the block's timing models needs no latency figure, because the
models carry it. The figures of Insertion delay serve to balance the top's
tree.

The budgets keep their values in ps at 1105.92 MHz, so the neighbours
take a larger share of the shorter cycle.

.. list-table:: Share of the ``core_clk`` cycle taken by the neighbour
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - budget
     - at 904.22 ps (1105.92 MHz)
     - at 1017.25 ps (983.04 MHz)
   * - ``gram_data``, ``gram_valid``, ``gram_last`` and ``gram_ready``
       (west)
     - 410 ps
     - 45%
     - 40%
   * - ``rpt_ready`` and ``rpt_start`` (south inputs)
     - 460 ps
     - 51%
     - 45%
   * - ``rpt_data``, ``rpt_valid``, ``rpt_last`` and ``rpt_done`` (south
       outputs)
     - 510 ps
     - 56%
     - 50%

At 1105.92 MHz the tightest port of the block is ``rpt_ready``, with a
setup slack at SS of +47.11 ps in base and +19.32 ps in rev2 on the
block's own timing (runs 108 and 109, see Checks of the views). Timed at
983.04 MHz with the standard configurations (``make signoff-983``, which
runs ``signoff run --only timing``, runs 110 and 111), the same layouts
give the whole block +148.2 ps of setup at SS in base and +138.0 ps in
rev2, and +13.9 and +14.2 ps of hold at FF, with all 8 timing checks
passed. The slack of ``rpt_ready`` alone at 983.04 MHz was not taken out
of those reports.

Resets
======

``rst_core_n`` and ``rst_reg_n`` enter on the north edge, are asserted
asynchronously and are released through a synchronizer in the block, so in
mode ``func`` the top may release them at any time. Their order, their
minimum lengths and the first usable cycle after each are given in the
interface specification, sections Resets, Minimum lengths and First usable
cycle. In releases 3.0 and 3.1 the minimum of ``rst_core_n`` is derived at
the 18:1 ratio of the two clocks, where the crossings are idle 58 core cycles after
the reset asserts. The 64 cycles of the interface specification cover it,
and last 57.9 ns at 904.22 ps.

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

The table gives the chains of release 1.0. Those of release 3.1 are not
tabulated here, and are given by the routed netlist of each outline.

.. list-table:: Flops in each scan chain, release 1.0 (``scripts/scan_chains.tcl`` on the routed netlists of runs 030 and 031)
   :header-rows: 1
   :widths: 16 24 30 30

   * - chain
     - clock
     - base
     - rev2
   * - 0
     - ``reg_clk``
     - 305
     - 305
   * - 1
     - ``core_clk``
     - 593
     - 593
   * - 2
     - ``core_clk``
     - 598
     - 597
   * - 3
     - ``core_clk``
     - 596
     - 599
   * - 4
     - ``core_clk``
     - 596
     - 597
   * - 5
     - ``core_clk``
     - 594
     - 592
   * - 6
     - ``core_clk``
     - 598
     - 600
   * - 7
     - ``core_clk``
     - 599
     - 605
   * - 8
     - ``core_clk``
     - 598
     - 582
   * - 9
     - ``core_clk``
     - 588
     - 604
   * - 10
     - ``core_clk``
     - 598
     - 591
   * - 11
     - ``core_clk``
     - 597
     - 598
   * - 12
     - ``core_clk``
     - 595
     - 593
   * - 13
     - ``core_clk``
     - 587
     - 594
   * - 14
     - ``core_clk``
     - 603
     - 596
   * - 15
     - ``core_clk``
     - 590
     - 596
   * - 16
     - ``core_clk``
     - 596
     - 599
   * - 17
     - ``core_clk``
     - 604
     - 593
   * - 18
     - ``core_clk``
     - 595
     - 593
   * - 19
     - ``core_clk``
     - 603
     - 596
   * - 20
     - ``core_clk``
     - 592
     - 603
   * - 21
     - ``core_clk``
     - 596
     - 595

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop
has only an inverting output, so each chain inverts once for every flop, and
its output is inverted when its length is odd. The other inverters on the
chains of release 1.0 (runs 030 and 031) are of an even number on every
chain and do not change this. Eight flops are outside the chains: the two
flops of each reset synchronizer and the port flops of ``gram_ready``,
``rpt_valid``, ``rpt_done`` and ``reg_ack``.

The chains are first stitched by location after placement, and then
stitched again along the built clock tree (``flow/scan_restitch.tcl``), so
the flops of a chain and their order are those of the routed netlist
(``qujing.v``) of each outline. The two outlines differ in the lengths of
the ``core_clk`` chains, in the flops that each holds and in their order,
so test patterns are made for each outline from its own netlist.

Spare cells
===========

The block holds 35 groups of spare cells for a metal-only fix, on a grid of
7 columns by 5 rows over the base core at a pitch of at most 45 um. Each
group is placed at the centre of its grid cell, or on the nearest row where
a macro covers that centre. A group contains 12 cells: two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, one each of ``AOI22x1``, ``OAI22x1``,
``AO22x1``, ``BUFx4`` and ``DFFHQNx1``, and a ``TIELOx1`` that ties every
input of the group low, the flop's clock and data included. The cells are
named ``spare_<column>_<row>_<kind><index>`` (``spare_3_2_nand1``, for
example), with the tie cell as ``spare_<column>_<row>_tie``. Column 0 is at
the west and row 0 at the south. Both outlines have the same 420 cells under
the same names (``make check-cells``, runs 106 and 107), and rev2 spreads
the same grid over its narrower core. The use of each cell is given in the
Qujing-PMI specification, section Spare cells.

Release 1.1 used three of them in each outline, ``spare_1_1_inv0``,
``spare_1_1_nor0`` and ``spare_2_1_mux0``, whose inputs no longer went to
their group's tie cell, and left the other 417 free.

The tables give the origin (lower left corner) of each group's tie cell in
the layouts of release 1.0 (runs 030 and 031). The other cells of a group
lie within 5 um east or west and 1.1 um north or south of it. The
positions in the release 3.1 layouts are not tabulated here.

.. list-table:: Spare groups of base, release 1.0 (run 030), tie cell x, y in um
   :header-rows: 1
   :widths: 9 13 13 13 13 13 13 13

   * - row
     - column 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - 4
     - 22.0, 139.1
     - 60.3, 139.1
     - 100.5, 165.8
     - 110.5, 165.5
     - 110.7, 165.8
     - 256.0, 165.2
     - 256.8, 165.8
   * - 3
     - 21.8, 128.8
     - 61.5, 129.1
     - 100.2, 128.8
     - 110.6, 128.8
     - 177.6, 97.2
     - 216.7, 97.2
     - 256.1, 129.1
   * - 2
     - 22.3, 92.6
     - 60.9, 93.2
     - 100.5, 93.2
     - 139.1, 93.2
     - 177.4, 92.9
     - 216.5, 92.9
     - 255.6, 92.9
   * - 1
     - 22.0, 56.7
     - 61.7, 56.4
     - 100.5, 57.0
     - 138.8, 56.7
     - 178.2, 57.0
     - 216.8, 56.7
     - 256.0, 57.0
   * - 0
     - 22.3, 46.4
     - 61.1, 46.4
     - 100.1, 20.0
     - 138.8, 20.5
     - 178.5, 26.2
     - 217.0, 20.0
     - 255.7, 20.0

.. list-table:: Spare groups of rev2, release 1.0 (run 031), tie cell x, y in um
   :header-rows: 1
   :widths: 9 13 13 13 13 13 13 13

   * - row
     - column 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - 4
     - 22.1, 139.3
     - 58.8, 139.3
     - 96.0, 165.5
     - 110.7, 165.2
     - 110.9, 165.8
     - 207.8, 97.2
     - 247.4, 96.4
   * - 3
     - 21.7, 129.1
     - 58.8, 128.8
     - 95.3, 129.1
     - 111.1, 129.3
     - 168.5, 96.9
     - 208.1, 96.9
     - 246.9, 96.7
   * - 2
     - 21.9, 92.6
     - 59.2, 92.6
     - 96.0, 93.2
     - 133.3, 92.6
     - 170.7, 92.9
     - 207.9, 92.9
     - 245.4, 92.6
   * - 1
     - 22.0, 56.4
     - 58.8, 57.0
     - 96.0, 56.7
     - 133.7, 57.0
     - 170.9, 57.0
     - 207.1, 56.7
     - 245.5, 56.7
   * - 0
     - 21.8, 46.4
     - 59.0, 46.4
     - 96.3, 20.0
     - 133.7, 20.2
     - 170.9, 26.2
     - 207.7, 20.2
     - 244.8, 20.2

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
   * - utilization, routed (runs 106 and 107, sign-off)
     - 51.89%
     - 54.12%
   * - placed standard cells (runs 106 and 107)
     - 72,712
     - 72,210
   * - of which hold buffers (runs 106 and 107)
     - 2,281
     - 2,165
   * - supply straps on M9, each net (runs 106 and 107, sign-off)
     - 25
     - 24
   * - setup slack at SS, hold slack at FF (runs 106 and 107)
     - +35.1 ps, +13.9 ps
     - +25.0 ps, +14.2 ps
   * - clock skew and port skew (mode ``func``, SS) at sign-off (runs 106 and 107)
     - 60.5 ps, 36.7 ps
     - 54.9 ps, 28.3 ps
   * - mean ``core_clk`` insertion delay at SS (runs 106 and 107)
     - 340.0 ps
     - 349.4 ps
   * - flops in a ``core_clk`` scan chain (release 1.0, runs 030 and 031)
     - 587 to 604
     - 582 to 605
   * - power and worst static drop at the workload (runs 106 and 107)
     - 57.70 mW, 1.06%
     - 57.94 mW, 1.16%

Both outlines come from the same synthesized netlist, and rev2 gives up the
east strip only. The macros are in the same place in both, and every signal
pin keeps its base position. The sign-off configuration of rev2 for
releases 3.0 and 3.1 (``signoff/qujing_1106_rev2.toml``) holds its pins and their
order to the delivered base layout in its ``[frozen]`` table. Placement,
the clock tree and its settings (see Release 3.0), repair buffers, the
scan order and routing are each outline's own, so the routed netlist, the
SPEF and the timing models differ, and the top uses the views of the
outline that it builds.
