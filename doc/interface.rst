=====================================
Qujing-PMI interface specification
=====================================

Qujing-PMI has three interfaces in normal operation: a Gram stream from
the channel estimator on the west edge, a report stream with its start and
done signals to the CSI report encoder on the south edge, and a register
port on the north edge. The Gram and report streams and ``rpt_start`` run
on ``core_clk``, at 1105.92 MHz in releases 3.0 and 3.1 and at 983.04 MHz
in releases 1.0 to 2.0. The register port runs on ``reg_clk`` (61.44 MHz),
which is asynchronous to ``core_clk``. Every port is sampled or driven by
a flop on the rising edge of its clock, except ``rpt_ready`` (see Report
stream). The function and the result word are defined in the Qujing-PMI
specification.

This is revision 3.1, which release 3.1 of the block implements. Release
3.0 implements revision 3.0, releases 1.1 and 2.0 revision 1.1 and release
1.0 revision 1.0, and they differ only where the table in Revisions says.

Ports
=====

Budgets are input and output delays in mode ``func``, counted from the
mean clock arrival at the registers, with minimum delays of 0. In mode
``shift`` every port has a budget of 4.5 ns. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, or 10 fF on the register port
in ``func`` and on the scan ports in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 12 8 45

   * - port
     - dir
     - width
     - clock
     - die edge
     - budget and notes
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - ``core_clk``, 904.22 ps in release 3.0 and 1017.25 ps in releases
       1.0 to 2.0 (10 ns in ``shift``)
   * - ``rst_core_n``
     - in
     - 1
     - 
     - north
     - active low, asserted asynchronously, released through a two-stage
       synchronizer on ``core_clk``
   * - ``clk_reg``
     - in
     - 1
     - 
     - north
     - ``reg_clk``, 16.276 ns (10 ns in ``shift``)
   * - ``rst_reg_n``
     - in
     - 1
     - 
     - north
     - active low, asserted asynchronously, released through a two-stage
       synchronizer on ``reg_clk``
   * - ``gram_data``
     - in
     - 128
     - core_clk
     - west
     - input 0.410 ns
   * - ``gram_valid``
     - in
     - 1
     - core_clk
     - west
     - input 0.410 ns
   * - ``gram_last``
     - in
     - 1
     - core_clk
     - west
     - input 0.410 ns
   * - ``gram_ready``
     - out
     - 1
     - core_clk
     - west
     - output 0.410 ns, cleared asynchronously by the core reset
   * - ``rpt_data``
     - out
     - 64
     - core_clk
     - south
     - output 0.510 ns
   * - ``rpt_valid``
     - out
     - 1
     - core_clk
     - south
     - output 0.510 ns, cleared asynchronously by the core reset
   * - ``rpt_last``
     - out
     - 1
     - core_clk
     - south
     - output 0.510 ns
   * - ``rpt_ready``
     - in
     - 1
     - core_clk
     - south
     - input 0.460 ns, drives the load enable of the output register and
       the count and read pointer of the report queue (see Report stream)
   * - ``rpt_start``
     - in
     - 1
     - core_clk
     - south
     - input 0.460 ns
   * - ``rpt_done``
     - out
     - 1
     - core_clk
     - south
     - output 0.510 ns, cleared asynchronously by the core reset
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - north
     - input 7.3 ns
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - north
     - input 7.3 ns
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - north
     - input 7.3 ns, register index
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
     - input 7.3 ns, bits 31:16 are not used by any register
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - output 7.3 ns, cleared asynchronously by the register reset
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - output 7.3 ns
   * - ``scan_in``
     - in
     - 22
     - both
     - north
     - mode ``shift`` only, one chain a bit (one ``reg_clk`` chain and 21
       ``core_clk`` chains)
   * - ``scan_out``
     - out
     - 22
     - both
     - north
     - mode ``shift`` only, 0 in ``func``
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - 1 in ``shift``, 0 in ``func``, also the test enable of every clock
       gate
   * - ``test_mode``
     - in
     - 1
     - 
     - north
     - 1 in ``shift`` and 0 in ``func``, bypasses the reset synchronizers
       (see Test mode)

The east edge carries no port.

Registers
=========

The registers are 32 bits wide and lie in the ``reg_clk`` domain.
``reg_addr`` is a register index. Indices not listed read 0 and ignore
writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 16 50

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 
     - ``[3:0]`` LANES, ``[15:8]`` version, 2 (1 in release 1.0)
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0003
     - ``[1:0]`` rank limit minus 1, ``[8]`` prune disable
   * - 0x02
     - MATRIX_COUNT
     - RW
     - 0x0000_0014
     - ``[4:0]`` number of matrices the next reports are expected to hold
   * - 0x03
     - SUBSET
     - RW
     - 0x0000_FFFF
     - ``[15:0]`` beam mask, bit ``b`` permits beam ``b``
   * - 0x04 to 0x07
     - SNR_SCALE1 to SNR_SCALE4
     - RW
     - 0x0000_0100
     - ``[15:0]`` SNR scale ``R_r`` of rank 1 to 4
   * - 0x08
     - STATUS
     - RW1C, RO
     - 0x0000_0000
     - ``[0]`` START_REFUSED, ``[1]`` COUNT_MISMATCH, ``[2]`` FRAMING,
       ``[3]`` OVERFLOW (sticky, write 1 to clear), ``[8]`` a report is
       open (read only)
   * - 0x09
     - NODE_COUNT
     - RO
     - 0
     - nodes spent on the last report that closed
   * - 0x0A
     - MATRICES
     - RO
     - 0
     - ``[4:0]`` matrices searched in the last report that closed

CONTROL, MATRIX_COUNT, SUBSET and SNR_SCALE take effect at the next report
start, through the snapshot. A flag that is set in the cycle in which it is
written with 1 stays set.

.. list-table:: Status flags
   :header-rows: 1
   :widths: 22 78

   * - flag
     - set when
   * - START_REFUSED
     - ``rpt_start`` is refused because two reports are open.
   * - COUNT_MISMATCH
     - a report closes whose M, the complete matrices searched (at most
       20), differs from the MATRIX_COUNT of its snapshot.
   * - FRAMING
     - ``gram_last`` comes on a beat of one of the first 20 matrices that
       is not the last beat of its matrix. A beat that is dropped after the
       20th complete matrix never sets FRAMING.
   * - OVERFLOW
     - a beat arrives after the 20th complete matrix of a report. FRAMING
       is not set, wherever ``gram_last`` falls in the dropped beats.

Register port
-------------

The register port is a four-phase request and acknowledge port. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
holds all four stable until it has seen ``reg_ack``. The block performs the
access and raises ``reg_ack`` at the first rising edge of ``clk_reg`` after
the edge that samples ``reg_req`` high. For a read, ``reg_rdata`` is valid
from that edge while ``reg_ack`` is high. The master then drops
``reg_req``, and the block drops ``reg_ack`` at the first edge after the
edge that samples ``reg_req`` low. The master raises the next request only
after it has seen ``reg_ack`` low.

Gram stream
===========

A beat transfers at a rising edge of ``clk_core`` at which ``gram_valid``
and ``gram_ready`` are both high. While ``gram_valid`` is high and the beat
has not transferred, ``gram_data`` and ``gram_last`` must stay stable.

Each Gram matrix is 16 beats in order. Beat ``b`` carries row ``b >> 1``,
columns ``4 (b & 1)`` to ``4 (b & 1) + 3``, with column ``4 (b & 1) + q`` in
``gram_data[32q + 31 : 32q]`` as ``{im[15:0], re[15:0]}``. A report is the
matrices sent between two ``gram_last`` beats, and ``gram_last`` marks the
last beat of the report. Only ``gram_last`` ends the ingest of a report.
The complete matrices received, up to the 20th, are searched and
reported, and M is their number. The matrix index of a result is its
position in the report.

``gram_ready`` is high only while a report is open for ingest and the
ingest clock gate is open. It is registered, so it is still high in the
cycle after the ``gram_last`` beat transfers and falls at the end of that
cycle. A beat that transfers in that cycle is a normal transfer. It is
held in the ingest until the next report is opened by ``rpt_start``, with
``gram_ready`` low meanwhile, and it is then written as beat 0 of that
report. It is never dropped and never counted in the report that ended,
but a core reset before the next start discards it. A report whose only
beat is the held beat with ``gram_last`` ends at its start, and
``gram_ready`` stays low for it. The estimator may therefore send the
first beat of the next report right after ``gram_last``.
The ingest of the next report starts once that report has been opened and
the last rows of the current one are written into their banks.

Reports are ingested in the order they were started. Report ``n + 1`` can
be ingested into the second Gram buffer while report ``n`` is searched.

Array reads and ingest
----------------------

Each Gram bank holds one row of every matrix, and each bank has a buffer of
one row (four words). A beat is taken when the buffer of its bank has room,
and the buffer writes one word into its bank in every cycle in which the
projection array does not read. The array reads all eight banks at once
and always has priority.

A bank receives its four words once in every 16 beats, and it needs 4
cycles without a read to write them. The array makes 4 reads in every node
and runs its reads in segments of 1 and 3, so no 16 cycles hold more than
``LANES`` reads (6 at most). Every bank therefore has at least 10 free
cycles for its 4 writes, ingest takes one beat every cycle, and a matrix of
16 beats takes 16 cycles.

Within a report ``gram_ready`` stays high from its rise until the cycle
after the ``gram_last`` beat transfers. It could fall earlier only if a
beat found the row buffer of its bank still full, which the read rate above
excludes.

Report stream
=============

``rpt_start`` is a one-cycle pulse with no handshake. It opens a report
when the core is out of reset and fewer than two reports are open. A pulse
of several cycles is taken as one start a cycle. Each accepted start takes
a snapshot of the registers (see Snapshot) and claims the next Gram buffer
and report slot, which alternate. Reports are served in the order they were
started.

After the search of a report has ended, its result words are sent in
matrix order, one word a matrix. A word transfers at a rising edge at which
``rpt_valid`` and ``rpt_ready`` are both high. ``rpt_valid``,
``rpt_data`` and ``rpt_last`` hold from the cycle in which ``rpt_valid``
rises until the word transfers. ``rpt_last`` is high on the last word of
the report. ``rpt_done`` is high for one cycle, the cycle after the last
word transfers, and the report then closes. A report with no complete
matrix sends one word of 0 (index 0, not valid) with ``rpt_last``. The
words of a report follow one a cycle while ``rpt_ready`` is high. The
first word of the next report may follow in any cycle after the last word
of the report before, the ``rpt_done`` cycle included.

``rpt_ready`` drives the load enable of the south output register directly,
so the encoder may change it in any cycle and no word is lost or repeated.
It is the only port without a flop between the pin and the logic. In the
same cycle it reaches these registers:

- ``rpt_data``, ``rpt_valid`` and ``rpt_last``, through the load enable
- the count and the read pointer of the report queue, which advance when a
  queued word is loaded
- ``rpt_done`` and the state of the report assembly, on the last word of
  a report

The paths to the queue count and read pointer are the longest, and at
1105.92 MHz they make ``rpt_ready`` the tightest input path of the block
(specification, Timing budget). The behaviour at the port is the same in
every release.

Crossings
=========

Snapshot
--------

Every accepted start sends a snapshot request to the register domain, one
report at a time in start order. The request is a four-phase level
handshake with two-stage synchronizers in both directions:

#. The core raises its request, only while it sees the acknowledge low.
#. The register domain sees the request, copies CONTROL, MATRIX_COUNT,
   SUBSET and the four SNR scales into a held snapshot register, and raises
   the acknowledge at the same edge.
#. The core sees the acknowledge, captures the held copy and drops its
   request.
#. The register domain sees the request low and drops the acknowledge.

The core raises its request at the third ``core_clk`` edge after the edge
that samples the start, or later while the previous report's handshake is
in progress. The register domain copies at the third ``clk_reg`` edge after
the request rises, or the fourth when it rises close to an edge.

The copy is stable from the acknowledge until the request falls. The core
captures it at most 3 ``reg_clk`` cycles and 3 ``core_clk`` cycles after it
raises the request, and the handshake is complete about 3 ``reg_clk``
cycles later. The ingest of a report does not wait for its snapshot, but
its search does.

Status
------

Flags, NODE_COUNT and MATRICES travel from the core to the register domain
the same way, with the core holding the data. The register domain copies
the held word into its own flops when it sees the request, and applies the
copy to STATUS, NODE_COUNT and MATRICES one ``reg_clk`` cycle later. Events
that occur while a transfer is in flight are collected and sent in the next
transfer.

A flag event, or the close of a report, is visible to a register access
whose request is sampled 12 ``reg_clk`` cycles or more after it (after
``rpt_done`` for NODE_COUNT, MATRICES and COUNT_MISMATCH). The worst case
is an event one core cycle after the core launched another transfer. That
transfer completes first, and the event then takes a transfer of its own,
about 10.6 ``reg_clk`` cycles in all. STATUS bit 8 follows the core through
a two-stage synchronizer, so it can fall before NODE_COUNT and MATRICES
show the report that closed.

Resets
======

``rst_core_n`` resets the ``core_clk`` domain and ``rst_reg_n`` the
``reg_clk`` domain. Each is asserted asynchronously and released through a
two-stage synchronizer of its own domain. C1 is the first rising edge of
``clk_core`` at which the core reset synchronizer samples ``rst_core_n``
high, and R1 the same edge of ``clk_reg`` for ``rst_reg_n``. Because the
release is asynchronous, C1 and R1 can be one cycle later when the reset
rises close to a clock edge. The synchronizers release the reset at C2 and
R2.

The four port flops ``gram_ready``, ``rpt_valid``, ``rpt_done`` and
``reg_ack`` are cleared as the reset asserts, so no port accepts a transfer
while the logic behind it is in reset. The other control flops take the
synchronized reset at the next clock edges. In the core, the first edge in
reset sets the enables of the root clock gates and the second clears every
control flop behind them. In the register domain, the first edge in reset
clears the acknowledges of both crossings and sets a registered copy of the
reset, and the second returns the registers to their reset values. The
registers and both copies to and from the core take the reset from that one
flop, so a reset close to an edge reaches all of them at the same edge, and
an acknowledge rises only at an edge that makes its copy. The gates stay forced open until C7, which is 4
cycles after the release at C2 and one more for the enable flop.

Core reset alone
----------------

A core reset abandons every open report. Ingest, search and the report
stream stop, ``gram_ready``, ``rpt_valid`` and ``rpt_done`` fall at once,
and no further word of those reports is sent. Beats in the port flops and
in the ingest, queued result words and a beat held after ``gram_last`` are
discarded. The Gram banks and report buffers keep stale data that is never
read. The registers keep their values. NODE_COUNT and MATRICES keep the
last close that reached the register domain, so a report that closes less
than 12 ``reg_clk`` cycles before the reset can be missing from them, as
its flags can. STATUS bit 8 reads 0 within 3 ``reg_clk`` cycles. Flag
events and counters still waiting in the core are lost, and a status
transfer that the register domain has already seen is applied whole. A
snapshot request in flight is dropped. The register domain completes its
half of the handshake on its own, and the core raises no new request
before it sees the old acknowledge low.

After a core reset the channel estimator must discard the rest of the Gram
report it was sending, and the encoder must discard the words it received
of the report in flight, before the next ``rpt_start``. Beats sent after the
reset are otherwise taken as the start of the next report.

Register reset alone
--------------------

A register reset returns every register to its reset value at the second
``clk_reg`` edge in reset and clears the flags. ``reg_rdata`` is not reset.
It can change at the first ``clk_reg`` edge in reset and then keeps its
value until the next read. Reports already started keep their snapshot
and finish. A snapshot request that is pending when the register domain
leaves reset is copied at R4 with the reset values, so a report whose start
meets a register reset is searched either with the registers as programmed
or with the reset values, never a mix. A status transfer that the register
domain has not acknowledged when the reset asserts is copied at R4 and
applied at R5 to the reset registers, so flags and counters raised before
the reset can appear after it. One acknowledged before is cleared with the
registers. A register access
whose acknowledge the master has not seen when ``rst_reg_n`` falls is
performed again after the reset, on the reset values.

Both resets
-----------

Both resets together clear the whole block, whatever its state before. The
two may be released in either order, because each side waits for the
other's half of a handshake to be low before it starts a new one. A start
taken while the register domain is still in reset waits for its snapshot,
which then holds the reset values.

Test mode
---------

While ``test_mode`` is 1, each synchronized reset follows its pin and
bypasses the synchronizer, so that the scan tester controls both resets
directly. An assertion acts as in mode ``func``. A release reaches the
logic without the two synchronizer stages, so the logic leaves reset two
edges earlier than in mode ``func``. ``test_mode`` must be 0 in mode
``func``.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum
     - derivation
   * - ``rst_core_n``
     - 64 ``core_clk`` cycles (65.1 ns at 1017.25 ps, 57.9 ns at
       904.22 ps)
     - The first edge in reset sets the root gate enables, and the second
       clears the gated flops, the core's crossing requests among them.
       The register domain sees a dropped request within 3 ``reg_clk``
       cycles and drops its acknowledge, which the core sees 2 cycles
       later. The 3 ``reg_clk`` cycles are 48 ``core_clk`` cycles at the
       16:1 ratio of 983.04 MHz and 54 at the 18:1 ratio of 1105.92 MHz,
       so the crossings are idle 52 or 58 cycles after the reset asserts.
       64 cycles cover both, so every crossing is idle when the core leaves
       reset. The logic alone needs 2 edges, or 3 from an unknown state.
   * - ``rst_reg_n``
     - 8 ``reg_clk`` cycles (130.2 ns)
     - The first edge in reset clears the acknowledges, and the second
       the registers. An acknowledge caught by the reset is seen by the
       core within 3 ``core_clk`` cycles, and the register domain sees the core's request
       fall within 3 ``reg_clk`` cycles. 8 cycles cover these 4 twice, so
       only requests still unanswered remain when the domain leaves reset.
       The logic alone needs 2 edges, from any state.

First usable cycle
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - first use
   * - ``rpt_start``
     - Taken when sampled at C3 or later. A pulse sampled at C1 or C2 is
       ignored and sets no flag.
   * - ``gram_valid``
     - A beat can transfer once ``gram_ready`` is high. ``gram_ready``
       rises at the third or fourth edge after the edge that samples the
       start (at C6 for a start sampled at C3, so that the first beat can
       transfer at C7). While the ingest still writes the report before, it
       rises at most 24 cycles after the later of the start and the edge at
       which the ``gram_last`` beat of the report before transfers.
   * - ``rpt_ready``
     - Any cycle. The first word of a report follows the end of its
       search.
   * - ``reg_req``
     - A request sampled high at R3 or later is performed and acknowledged
       at the next edge, so ``reg_ack`` rises at R4 at the earliest. A
       request raised before R3 is held by the master and answered at R4.
   * - outputs
     - ``gram_ready``, ``rpt_valid``, ``rpt_done`` are low from the
       assertion of ``rst_core_n``, and ``reg_ack`` from the assertion of
       ``rst_reg_n``, until the domain is used again.

A reset of one domain alone changes none of the ports of the other.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - A register write in the ``reg_clk`` cycle in which a snapshot is
       copied
     - The copy holds the value before the write. The write reaches the
       next report's snapshot.
   * - A register write after the copy, before the core captures it
     - The snapshot is unchanged, because the copy is held.
   * - ``rpt_start`` while two reports are open
     - Refused, and START_REFUSED is set. A report counts as closed for
       a start sampled at edge T - 1 or later, where T is the edge at which
       its last word transfers.
   * - Gram beats while the array reads the banks
     - Reads have priority. Ingest keeps one beat a cycle (see Array reads
       and ingest).
   * - A beat in the cycle after the ``gram_last`` beat
     - Held for the next report.
   * - ``rst_reg_n`` during a snapshot
     - The report uses the programmed snapshot if the copy was made before
       the reset, or the reset values if it is made after. It always
       starts.
   * - ``rst_core_n`` in the middle of a report
     - The open reports are abandoned. The estimator and the encoder
       discard their partial reports before the next ``rpt_start``.
   * - M differs from MATRIX_COUNT
     - ``gram_last`` alone ends the ingest. The M complete matrices
       received are searched and reported, MATRICES reads M, and
       COUNT_MISMATCH is set.
   * - ``gram_last`` inside one of the first 20 matrices
     - The partial matrix is dropped and FRAMING is set.
   * - A beat after the 20th complete matrix
     - Taken and dropped until ``gram_last``. OVERFLOW is set, FRAMING is
       not, and 20 matrices are reported.
   * - ``rpt_start`` while the core is in reset, or sampled at C1 or C2
     - Ignored, with no flag.
   * - A register access while the register domain is in reset
     - Not acknowledged. It is performed and acknowledged at R4 if the
       master holds it.
   * - A start while the register domain is in reset
     - The report opens and ingests. Its snapshot is copied at R4 with the
       reset values, and its search starts after that.
   * - A flag set and cleared in the same ``reg_clk`` cycle
     - The flag stays set.
   * - A status event while a status transfer is in flight
     - Sent with the next transfer.

Revisions
=========

Release 1.1 is a change of the 1.0 layouts in the metal layers alone. The
ports, budgets, other registers, search and result words are those of 1.0.
Release 2.0 gates the clock of each SRAM macro and changes no port,
budget, register or result, so it implements revision 1.1, and ID still
reads version 2. Release 3.0 runs ``core_clk`` faster and implements
revision 3.0, whose changes follow from the clock alone. Release 3.1
implements revision 3.1, which changes how the register domain takes its
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - revision
     - change
     - earlier releases
   * - 1.0
     - First release.
     -
   * - 1.1
     - FRAMING is set only by a ``gram_last`` inside one of the first 20
       matrices. A report whose ``gram_last`` falls inside a matrix dropped
       after the 20th complete one sets OVERFLOW and not FRAMING.
     - Such a report sets FRAMING as well as OVERFLOW.
   * - 1.1
     - ID reads version 2.
     - ID reads version 1.
   * - 1.1 (release 2.0)
     - No port, budget or register changes. ID still reads version 2.
     - As above.
   * - 3.0
     - ``core_clk`` runs at 1105.92 MHz (904.22 ps). Crossings are bounded
       at one core period (0.9 ns), and the minimum length of
       ``rst_core_n`` is derived at the 18:1 ratio of ``core_clk`` to
       ``reg_clk`` (Minimum lengths). No port, budget, register or
       behaviour changes. ID still reads version 2.
     - ``core_clk`` at 983.04 MHz, crossings bounded at 1.0 ns and the
       minimum derived at 16:1.
   * - 3.1
     - A register reset returns the registers to their reset values at the
       second ``clk_reg`` edge in reset, and a copy pending when the
       register domain leaves reset is made at R4. An acknowledge of the
       snapshot or status crossing rises only at an edge that makes its
       copy (Resets).
     - The registers return to their reset values at the first edge in
       reset, and a pending copy is made at R3. A reset that reaches the
       load enable and the acknowledge at different edges can acknowledge a
       copy that was not made.
