Hand-off views read as a top level
==================================

``make handoff`` wrote the GDS, LEF, netlist, SPEF, SDC and Liberty views of
each delivered layout, but nothing had read them as a top level would. The
views now hold a model of each mode (``func`` and ``shift``) at SS, TT and
FF, each written in a session of its own corner and mode, and ``make
check-handoff`` reads them as the integration notes (section Checks of the
views) describe.

Runs 034 and 035 are ``make handoff`` for base and rev2 in the clean clone
of commit 9345c6f whose ``make signoff --release`` gave runs 032 and 033,
followed by ``make check-handoff-selftest``. The views of runs 030 and 031,
written from the same layouts by ``make handoff-views``, gave the same
figures.

.. code-block:: text

   PASS handoff_abstract: 325 pins and 2 supply pins (50 shapes) compared with the layout, obstructions over the die on M1 to M7 (13 layers obstructed)
   PASS handoff_reads: 6 Liberty views, read without a warning
   PASS handoff_reads: 2 SDC files (1914 commands) in a clean session, read without a warning
     func SS   hold  worst block     31.00 ps (reg_wdata[8]), top     34.85 ps (reg_wdata[8]), largest difference -8.08 ps (rpt_ready)
     shift FF  scan ports: setup block 5259.01 top 5256.07 ps (44 ports), hold block 22.53 top 22.01 ps (44 ports)
   PASS handoff_ports: 6 mode and corner pairs, port slacks of the top within 10 ps of the block's
   PASS handoff_abstract: 325 west, north and south pins compared with the base, east strip of 11.059 um (4.0% of the width)

.. list-table:: Largest difference between top and block over all ports
   :header-rows: 1

   * - outline
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - base
     - 8.1 ps
     - 5.1 ps
     - 4.0 ps
     - 8.1 ps
     - 5.1 ps
     - 4.0 ps
   * - rev2
     - 4.7 ps
     - 6.5 ps
     - 5.9 ps
     - 4.7 ps
     - 6.5 ps
     - 5.9 ps

The first run of the port comparison failed on base in mode ``shift`` at
SS: ``rpt_ready`` read 5,006.07 ps of setup slack in the block and
4,993.69 ps at the top. ``report_checks -from rpt_ready`` on the block gave
4,992.17 ps, so the top was right and the block's figure was wrong. The
check had searched the paths from all inputs at once, and for an endpoint
that several inputs reach that search kept a path from ``rpt_ready`` other
than its worst. Each input is now searched alone (commit 848e4fc), and the
difference fell to 1.5 ps on that port.

The self-test expects a failure on each of these bad copies of the base
views, and got one: a pin moved by 0.216 um in the LEF, a missing LEF, a
rev2 pin moved against the base, a Liberty view whose arc names a pin that
does not exist, an SDC that sources a file, a Liberty view with the setup
arc of ``rpt_ready`` removed, and an FF model that holds the SS delays.

Not checked: the GDS against the LEF (the macros in it are empty cells, see
the integration notes), and the views at a real top with its own clock
tree. The models leave out path exceptions given with ``-through`` or
``-to``, which the tool that writes them reports as a warning, and the
resets, whose bound is a maximum delay without clock latency, are not
compared. The self-test needs built views, so it does not run in CI.
