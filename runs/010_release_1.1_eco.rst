Release 1.1 metal-only ECO
==========================

Release 1.1 changes two things that software sees (interface
specification, Revisions): FRAMING is set only by a ``gram_last`` beat that
is stored, and ID reads version 2. The base layers of both 1.0 layouts are
frozen, so the change is made in the metal layers alone, on the spare
cells, by ``flow/eco1.tcl`` (``make eco1``). It reads the delivered layout
of the outline (``base_eco`` or ``rev2_eco``) and writes a new variant
beside it (``base_eco1``, ``rev2_eco1``). The 1.0 layouts stay as they
are and are still rebuilt exactly: in the working checkout at commit
aee881f the 1.0 flow gave the figures of runs 030 to 033 (eco_final setup
33.5 and 24.3 ps, hold 13.9 and 10.6 ps at FF on the flow's extraction).

Change in gates
---------------

The script finds every object by query and fails if the layout does not
look as expected. The framing register's D input is driven by an OA211,
``(A1 | A2) & B & C``, whose C input is the synchronous clear from the
core reset synchronizer and whose B input carries the late
``beat_take & beat_last`` term. The dropping state (matrix index 20) is an
AND5 of the five ``matrix_index`` registers, found as the only AND5 whose
inputs come from those registers alone. The new clear is
``reset_n & ~dropping``, a NOR2 of the inverted clear and the dropping net,
so the late B path keeps its gates and only the early clear path is
longer. For ID, the word read at address 0 is decoded by an AND3 of the
``addr_q`` registers, found as the only input of bit 8's OR4 whose cone
holds all eight ``addr_q`` registers and nothing else. Bit 9 takes that
decode through an AO22 with each input pair joined (``read9 | address0``).
Bit 8 drops the decode from its OR4, and the freed input joins the net of
its neighbour input, which makes the OR of a term with itself and needs no
cell and no tie.

The spares are taken from the group nearest to the centre of the pins that
they join, among groups whose cells of the needed kinds are still tied
low. One group held each change, and both outlines chose the same groups.

.. list-table:: Spares used (both outlines)
   :header-rows: 1
   :widths: 26 20 54

   * - cell
     - kind
     - function
   * - ``spare_1_1_inv0``
     - ``INVx2``
     - inverts the framing register's clear (net ``eco1_framing_reset``)
   * - ``spare_1_1_nor0``
     - ``NOR2x1``
     - ``reset_n & ~dropping`` into the OA211's C input
       (``eco1_framing_clear_n``)
   * - ``spare_2_1_mux0``
     - ``AO22x1``
     - ``read9 | address0`` into A1 of bit 9's load mux
       (``eco1_id_version_bit9``)

Group ``spare_1_1`` lies 30.9 um (base) and 27.7 um (rev2) from the centre
of its pins, and ``spare_2_1`` 22.4 and 24.5 um. Nets cut and joined, with
their wire before and after (``reports/.../eco1_nets.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - net
     - edit
     - base, um
     - rev2, um
   * - clear branch of the core reset (``net9543``, ``net5945``)
     - gains the inverter
     - 31.2 to 51.3
     - 36.9 to 52.5
   * - dropping (``_019635_``)
     - gains the NOR2
     - 36.6 to 73.1
     - 12.4 to 38.6
   * - ``eco1_framing_reset``, ``eco1_framing_clear_n``
     - new; the OA211's C leaves the reset branch
     - 0 to 0.9, 0 to 26.9
     - 0 to 0.1, 0 to 30.5
   * - address 0 decode (``_040573_``)
     - leaves the OR4, gains the AO22's B1 and B2
     - 2.2 to 21.5
     - 3.3 to 14.8
   * - bit 9 read term (``_043767_``)
     - feeds the AO22's A1 and A2 instead of the load mux
     - 21.0 to 24.6
     - 9.8 to 23.1
   * - ``eco1_id_version_bit9``
     - new, into the load mux's A1
     - 0 to 21.5
     - 0 to 28.8
   * - OR4 neighbour term (``_040584_``)
     - gains the freed input
     - 1.5 to 1.7
     - 1.5 to 1.8
   * - tie nets ``spare_1_1_low``, ``spare_2_1_low``
     - lose the used spares' inputs
     - 5.2 to 4.9, 4.9 to 4.9
     - 4.9 to 5.0, 4.9 to 4.5

The ten nets are routed again by incremental global routing and detailed
routing, with 0 violations, in 36 s. The wire added is 128.7 um in base
and 126.0 um in rev2. The sign-off command's ``frozen`` check counts
exactly these ten nets as rerouted in each outline, so the router moved no
other net. That sets the goal ``nets_rerouted`` at 20 in
``signoff/qujing_eco1.toml``: the ten edited nets and at most one
neighbour for each. No buffer was needed, since every touched path keeps
a wide margin.

Timing of the touched paths
---------------------------

Slack in ps of the worst path through each changed pin, on the flow's
extraction before (the 1.0 layout) and after (``eco1_before_slack.txt``,
``eco1_after_slack.txt``). The setup slack of the register port's paths is
that of the 16.276 ns register clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - path, corner
     - base before
     - base after
     - rev2 before
     - rev2 after
     - change
   * - framing clear, setup SS
     - 476.9
     - 397.8
     - 573.5
     - 450.7
     - spare pair and 27 to 31 um
   * - framing clear, hold FF
     - 149.1
     - 129.7
     - 112.0
     - 141.4
     -
   * - framing clear, hold FF, shift
     - 125.2
     - 129.7
     - 157.6
     - 141.4
     -
   * - ID bit 9, setup SS
     - 15,538.7
     - 15,462.7
     - 15,535.3
     - 15,429.6
     - AO22 and 22 to 29 um
   * - ID bit 9, hold FF
     - 70.5
     - 87.7
     - 65.8
     - 91.9
     -
   * - ID bit 8, setup SS
     - 15,737.6
     - 15,605.2
     - 15,747.5
     - 15,602.7
     - input joined
   * - ID bit 8, hold FF
     - 146.6
     - 99.5
     - 136.3
     - 95.3
     -

Bit 8's path after the change is that of the neighbour term, which now
reaches the OR4 twice. The block's worst slacks did not move: eco1_final
gives setup 33.5 ps and hold 13.9 ps at FF in base, and 24.3 and 10.6 ps
in rev2, equal to the 1.0 layouts'.

Sign-off
--------

``signoff run signoff/qujing_eco1.toml`` on each ECO layout in the working
checkout (commits 573f147 for base and 2b46eea for rev2; the later script
of commit 56c9c9a writes the same DEFs, byte for byte) passed every check
but ``record``, which had no row yet for the new configurations::

    SIGNOFF FAIL qujing-base_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL qujing-rev2_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

In both, ``frozen`` passed (base layers, pins, pin order and outline) with
cells added, removed, resized and moved all 0 and nets rerouted 10; equiv
proved the routed netlist equal to the synthesized 1.1 RTL, the 1.1 bench
passed on the RTL and on the routed netlist, and the sign-off figures
equal those of 1.0 (setup +41.9 and +31.5 ps, hold +13.9 and +9.0 ps,
power 91.1 and 91.5 mW). The record runs that followed, runs 038 and 039,
gave SIGNOFF PASS.

Hold margin in shift
--------------------

The ECO can add no hold buffer, so the hold margin of both modes was
measured on the 1.0 layouts with ``make report-hold-margin``, which runs
``scripts/hold_margin.tcl`` as for the func figures of the specification
(Clock tree), now with ``MODE=shift``. It compares the FF hold slack of
every endpoint within 60 ps of the limit on the placement estimate and on
the flow's extraction with the same endpoint on the sign-off parasitics of
run 040 (base) and 041 (rev2)::

    base shift: placement minus sign-off, 513 endpoints: mean +1.7 ps, 99% +27.4 ps, 99.9% +33.5 ps, largest +33.5 ps
    base shift: extraction minus sign-off, 518 endpoints: mean +0.6 ps, 99% +1.7 ps, 99.9% +2.1 ps, largest +2.1 ps
    rev2 shift: placement minus sign-off, 524 endpoints: mean +0.7 ps, 99% +5.3 ps, 99.9% +25.3 ps, largest +25.3 ps
    rev2 shift: extraction minus sign-off, 530 endpoints: mean +0.6 ps, 99% +1.6 ps, 99.9% +3.1 ps, largest +3.1 ps
    base func:  placement minus sign-off, 18221 endpoints: mean +0.5 ps, 99% +10.1 ps, 99.9% +18.5 ps, largest +31.8 ps
    base func:  extraction minus sign-off, 18495 endpoints: mean +0.8 ps, 99% +3.0 ps, 99.9% +3.9 ps, largest +5.8 ps
    rev2 func:  placement minus sign-off, 18122 endpoints: mean +0.2 ps, 99% +6.8 ps, 99.9% +11.0 ps, largest +25.3 ps
    rev2 func:  extraction minus sign-off, 18242 endpoints: mean +0.7 ps, 99% +2.7 ps, 99.9% +4.3 ps, largest +6.1 ps

In shift only about 520 endpoints lie within 60 ps, and on them the flow's
extraction is at most 3.1 ps more optimistic than sign-off, inside the
ECO stage's 5 ps margin. The placement estimate is up to 33.5 ps more
optimistic in base, beyond the 16 ps margin of the repair after the tree
for its worst 1% (five endpoints over 27.4 ps). Global route and the 1.0
ECO repair such endpoints, and sign-off passes on them.
The sign-off command's own hold slack at FF is 13.9 ps in shift and 13.9 ps
in func for base, and 9.0 ps in shift (``scan_in[19]`` into a scan input
of lane 1) and 13.5 ps in func for rev2. The flow's report of rev2's
eco_final reads 3.9 ps in shift because it loads both modes and both
corners in one session. The script's worst slacks at input ports (2.5 ps
at ``start_q`` in rev2) are lower than sign-off's, because it leaves out
the sign-off command's treatment of port drivers, and they serve only the
comparison. The three changed paths of the ECO keep at least 87.7 ps of
hold slack in both modes.

Release runs
------------

``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
5d20762 built both outlines of 1.0, signed them off, ran the ECO on each
and signed the ECO layouts off, in one make of two chains, in 157 minutes
(runs 040 to 043, excerpt in ``runs/excerpts/release_1.1.txt``)::

    SIGNOFF PASS qujing-base_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qujing-rev2_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qujing-base_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qujing-rev2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0 layouts came out with the figures of runs 030 to 033, and the ECO
layouts with the same figures and ``nets_rerouted`` 10. Every own check
passed on all four layouts: utilization, floorplan, SLVT share, gated
flops, clock tree, scan shift through all 22 chains, the four-state reset
on the RTL and the netlist (the patched RTL for 1.1), idle power (3.4% and
2.8%, with the 1.1 bench's workload on the 1.1 netlists), placed cells and
coupling. ``make handoff`` for base and then rev2 in the same clone built
and checked the views of both ECO layouts (runs 044 and 045): the LEF of
each equals 1.0's, rev2's pins equal the base's, and the top's port slacks
lie within 8.1 ps (base) and 6.5 ps (rev2) of the block's.
``make check-handoff-selftest`` then passed its 14 cases. ``.ci/run`` on
commit 91f397f passed its 9 steps in 927 s.

Failed on the way
-----------------

- The first ECO stage read ``6_final.sdc`` of the delivered layout, which
  the 1.0 ECO does not write; it now reads ``6_1_fill.sdc``.
- Spares are ``dont_touch``, and the database refuses to disconnect their
  pins: the script clears the flag for each edit and sets it again.
- In rev2 the dropping AND5 reads the ``matrix_index`` registers through
  repair buffers, so the first query, through the fanout of
  ``matrix_index[0]``, found no AND5. The script now searches every AND5 by
  its cone, with buffers and inverters counted as wire.

Not run: no timing with the sign-off command's parasitics inside the ECO
script (the flow's extraction stands in, and the sign-off runs above time
the result), and no gate-level check of the spare flops, which stay
unused.
