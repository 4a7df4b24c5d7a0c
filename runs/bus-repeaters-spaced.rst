Bus repeaters along their wires
===============================

The neighbour's bus runs the length of the always-on channel: 257 ``bus_in`` pins on the west edge, a register stage held in the middle third of the channel, a second stage, and 257 ``bus_out`` pins on the east edge. Since L38 the first repair of placement puts repeaters on wires over 1,000 um (record *Repeaters on the bus wires*). In L39 placement had left 24 of them at the west edge, each still driving 1.9 to 2.0 mm, and 16 of them gave 2.0 of the 11.0 mV ``VSS`` peak.

Cause
-----

The repair buffers the bus wires where the placement then stands, and the stage flops move afterwards, when they are held to the middle third of the channel, so some repeaters end up beside the input buffers. The later repairs then work on those chains again. In the first trial of the fix below (T1), the repair at global route took one bit's second repeater out and moved the first to the west edge, from where it drove 1,966 um to the stage.

A new own check, ``make check-bus-wires``, follows every chain from a bus port through its buffers to the stage flop and fails on a routed wire over 1,000 um. On L39 it failed as it should:

.. code-block:: text

   check_bus_wires: 1660 bus nets, longest 2023 um, 146 over 1000 um, 0 without wires
   check_bus_wires: FAIL net33765 1518 um

Fix
---

Placement now spaces the repeaters once the stage flops stand where they stay (commit 28cb73e). A step at the end of placement finds each bit's chain by query, from its port buffer to its stage flop, and gives it one repeater for every 800 um of its span, adding or removing repeaters as needed, at even steps between the two ends. Every cell of the chain lies in the always-on channel, so the repeaters do too. The wires between them are then held from rebuffering by later repairs, which may still size the repeaters. Each ``bus_in`` bit now has two repeaters and each ``bus_out`` bit one:

.. code-block:: text

   domains: 770 bus repeaters spaced along their wires, 3 added and 0 removed, 1027 wires held

Later changes
-------------

Two more changes came with the trials that led to the release layout (commit 4bd32e3):

- Every out flop's Q also feeds the next flop of its scan chain, mostly a neighbour in the channel. In trial T5 one chain left the channel at ``bus_pipe.out_valid`` for the reset synchronizer in the box, and that hop of 1,766 um was part of the bus net, so the check failed on it. The scan load of an out flop more than 200 um away now moves behind a buffer of its own beside the flop. One flop has such a load.
- Each chain's port buffer and repeaters are set to ``sg13g2_buf_1`` when they are spaced, and later repairs may size them up.

Results
-------

Trial T3 ran the whole flow with the spacing and the repair with the kit's slow views (record *Setup and hold with the kit's own cell views*). Trial T8 had the later changes too, and its layout is byte for byte L40, the release layout of sign-off run S13. Sign-off's drop and slack checks ran on both trials with ``--only``:

.. list-table::
   :header-rows: 1

   * - Figure
     - L39 (S12)
     - T3
     - L40 (T8)
   * - Bus wires over 1,000 um, routed
     - 146 of 1,660, longest 2,023 um
     - none of 1,798, longest 928 um
     - none of 1,799, longest 804 um
   * - Drop ``VSS``
     - 0.919% (11.0 mV), at a ``bus_in`` input buffer on the west edge
     - 0.461% (5.53 mV), at a cell in the east of the core
     - 0.786% (9.43 mV), at a ``bus_in`` input buffer on the west edge
   * - Drop ``VDD_AON``
     - 0.670% (8.04 mV), at the bus stages
     - 0.689% (8.26 mV), at ``u_aon.u_bus_pipe.out_data[125]``
     - 0.666% (8.00 mV), at ``u_aon.u_bus_pipe.out_data[192]``
   * - Drop ``VDD_SW``
     - 0.545% (6.54 mV)
     - 0.460% (5.53 mV)
     - 0.499% (5.99 mV)
   * - Worst ``bus_in`` setup, ``standby``, slow corner
     - +0.274 ns (``bus_in_data[29]``)
     - +0.393 ns (``bus_in_data[187]``)
     - +0.340 ns (``bus_in_data[132]``)
   * - Setup and hold, whole sign-off slack check
     - +0.207 ns, +0.063 ns
     - +0.164 ns, +0.065 ns
     - +0.198 ns, +0.073 ns

No routed bus wire is over 1,000 um, and no repeater drives more than 804 um. The ``VSS`` drop fell by 1.6 mV from L39 to L40 but still peaks at the west edge. In T3 the 257 ``bus_in`` input buffers had been legalized up to about 200 um into the channel, and that peak was gone. In T6 and T8, whose placement differs from T3's since the SRAM tie cells changed, all 257 stand within 60 um of the west edge, and the peak returned at 9.1 to 9.4 mV. In T6, 102 of the 128 buffers within 100 um of the worst pin were ``sg13g2_buf_2``, and it read 9.12 mV. In T8 the spacing step set them all to ``sg13g2_buf_1``, but the later repairs sized 192 of the 257 back to ``sg13g2_buf_2``, and it read 9.43 mV. Whether their place or their size sets the peak was therefore not settled. A step that spreads the input buffers along the first part of their wires was not tried.

Open points
-----------

- The spacing counts the span between the chain's end cells as a straight line. Routed wires came out at most 928 um for spans cut at 800 um, so the margin is about 8%.
- Holding the chain wires from later repairs means that hold or slew on them can only be mended by sizing. No such miss was seen.
- The ``VSS`` peak at the west edge (above) stays, at 0.786% against the limit of 1.6% and the grid's design figure of 1.2%.
