Supply grid for the static drop
===============================

Sign-off run 010 (record 003) read a static drop of 3.95% on VDD and 3.86%
on VSS, against the limit of 2%, with the worst point at report buffer 1
(``u_report_assembly.g_buffer[1].u_buffer.u_macro``, 189.24, 12.96 um)::

    ir         drop/VDD: 3.9544 % (at most 2), 27.7 mV at u_report_assembly.g_buffer[1].u_buffer.u_macro (189.24, 12.96)

Diagnosis
---------

The macros draw four fifths of the block's power (72.3 of 90.5 mW in run
010), and each is 16.72 um wide. A macro's M4 supply pins, one every
0.768 um, met M5 only where the core grid's M5 straps crossed them, one
VDD strap every 10.8 um, so one or two crossings a pin. Above that, the
current ran along the 0.288 um M6 straps for up to 10 um to the nearest M7
strap, since M7, M8 and M9 carried one pair every 21.6 um.

Comparison
----------

``scripts/grid_compare.tcl`` replaces the grid of a floorplan database and
reads the static drop with the macros alone (typical corner, input activity
0.2, 6.4 mW), with the kit's wire and via resistances. Its figures rank
grids against each other and are not sign-off figures. All runs used the
base floorplan of commit 38d20ce (netlist of the frozen RTL). The worst
point of the grid of run 010 is report buffer 1, as at sign-off.

.. list-table:: Static drop with the macros alone
   :header-rows: 1

   * - grid
     - VDD / VSS
     - worst point
   * - run 010's: M5 every 10.8 um over the macros, M7 to M9 every 21.6 um
     - 0.60 / 0.59%
     - report buffer 1
   * - A: M5 every 2.16 um over the macros (macro grid, M4 to M5 and M5 to M6)
     - 0.30 / 0.26%
     -
   * - A, and M6 every 5.4 um over the macros joined to M7
     - 2.72 / 2.57%
     - the macro M6 straps reach M7 only where an M7 strap crosses the
       macro: most were left hanging on M5
   * - A, and M8 and M9 every 10.8 um
     - 0.26 / 0.21%
     -
   * - A, and M7 every 10.8 um
     - 0.19 / 0.17%
     -
   * - A, and M7, M8 and M9 every 10.8 um (adopted)
     - 0.16 / 0.12%
     - report buffer 0
   * - the same with the M6 macro straps
     - 0.12 / 0.09%
     - not taken: a macro grid on M6 is new and untried at sign-off

A run of the same grid A on the routed base of run 010 read 2.40% on VDD
and 2.29% on VSS at sign-off. Scaled by the ratio above (0.16 / 0.30), the
adopted grid should come to about 1.3%; the routed runs of this commit
give the sign-off figure.

Fix
---

``flow/pdn.tcl``: a macro grid with 0.12 um M5 straps every 2.16 um over
each macro, joined to its M4 pins and to the core grid's M6; M7, M8 and M9
straps every 10.8 um in place of 21.6. M7 is the top routing layer, and
its straps now take about 15% of its tracks instead of 7.5%.
