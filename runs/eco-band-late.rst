Band lateness ECO on release 3.0's layout
=========================================

Release 3.1 adds ``BAND_LATE`` (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5) and ``ID`` version 3 as a change of the metal and via masks of L43, release 3.0's final layout, made from its spare cells (*Epidote-RIP specification*, Release 3.1). These are the runs that decided how the change is made. Each started from the working tree's L43 (final DEF sha256 ``256fa558...``), which ``make gds`` had rebuilt byte for byte from a clean clone of 7d79189 (run B31, 7 minutes) and again in the working tree after the layout make include changed.

The change as connections
-------------------------

The edit stage (``flow/band_late.tcl``) finds every tap from the register or port it belongs to and moves spare pins from their ties to those nets. Its first netlist, written from the unrouted edit, was proved equal to the patched RTL's synthesis at once (mode replace, registers free, ``scan_en`` held at 0), with the spare flops standing for ``read_in_frame``, ``band_wait_last``, ``IRQ_STATUS[5]`` and ``IRQ_ENABLE[5]``. The taps it found on L43:

.. code-block:: text

   band_late: tap frame_end       u_core.u_expander._14854_      fanout 1
   band_late: tap line_end        u_core.u_expander._10776_      fanout 5
   band_late: tap drain           net30786                       fanout 2
   band_late: tap clear_write     _0585_                         fanout 5
   band_late: tap enable_write_n  _0602_                         fanout 6
   band_late: tap core_valid      net21803                       fanout 7
   band_late: tap write_data_5    net25230                       fanout 1
   band_late: tap decode_status   _0284_                         fanout 5
   band_late: tap decode_enable   _0286_                         fanout 5
   band_late: tap iso_n           net13843                       fanout 6

L44: the first route
--------------------

The route session (``flow/band_late_route.tcl``) read the edit's DEF, made the other 149,862 nets special with their 2,564,195 wire and via shapes, and routed the 58 changed nets on Metal1 to Metal4. Global routing took under a second. Detailed routing ended after 23 rounds with one violation left:

.. code-block:: text

   violation type: Short
     srcs: net:band_late_read_5_any net:clknet_leaf_8_reg_clk
     bbox = (3061.3400, 2004.1400) - (3061.5400, 2004.3850) on Layer Metal2

The short lies on the output pin of ``spare_aon5_or2``, which a held Metal2 wire of the ``reg_clk`` tree crosses, so the router had no way into the pin. The OR of the old read value of bit 5 with the two new reads is now one NAND3 of their complements (``spare_aon5_inv1`` and ``spare_aon5_nand3``, whose third input had been tied high), and ``spare_aon5_or2`` stays unused.

L45: every changed net routed anew
----------------------------------

With that gate list the route ended with 0 violations and 0 antenna violations, on Metal1 to Metal4 (6,623 um of wire, DEF sha256 ``30db79fc...``). Sign-off's ``--only slack,electrical`` on L45 passed (setup +0.266 ns, hold +0.079 ns, 28 of 28 electrical items), and its netlist was proved equal to the patched RTL. The DEF comparison with L43 found no cell added, removed, resized or moved, the power grid unchanged and 58 nets changed. But every changed net had lost its whole wire in the edit, so four nets that only gained a load (the drain request, ``read_active``, the line end and write data bit 5) lost their Metal5 runs as well:

.. code-block:: text

   mask Metal5: 15 shapes removed, 0 added
   mask Via4: 10 shapes removed, 0 added

L46: branches on kept wires
---------------------------

Only the nets that lose a pin (the ties, and the old ``D`` nets of ``reg_irq`` and ``reg_rdata[5]`` and ``[8]``) now lose their wire. The 18 nets that only gain a pin keep theirs, and the router adds branches. The design's routing layers reach Metal5 in the route session, since the router routes anew a net whose kept wire lies above its top layer, and the changed nets are held to Metal1 to Metal4 by net. The route ended with 0 violations and 0 antenna violations (DEF sha256 ``ded94ab5...``). The comparison with L43, with wires joined along their lines and each via counted on its cut and both pads:

.. code-block:: text

   cells added: 0
   cells removed: 0
   cells resized: 0
   cells moved: 0
   special nets unchanged: yes
   nets changed: 58 (24 new), nets removed: 0
   mask Metal5: 0 shapes removed, 2 added
   mask Via4: 0 shapes removed, 2 added
   masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

Metal5 and Via4 change only where the router tapped two kept nets (the drain request and write data bit 5) from their Metal5 runs, by one Via4 each, whose pads sign-off's frozen check counts on Metal5:

.. code-block:: text

   fail layer/Via4: 2 changes: net25230 (Via4_YX new at 2945.76 2047.08), net30786 (Via4_YX new at 2541.6 1332.66)
   fail layer/Metal5: 2 changes: net25230 (Via4_YX new at 2945.76 2047.08), net30786 (Via4_YX new at 2541.6 1332.66)

Holding the nets to Metal1 to Metal4 by net, and taking all capacity off Metal5 in global routing, left the two taps where they were. The ECO's frozen table therefore holds the top metals and their vias, as the plan asks, and the specification lists Metal5 and Via4 among the masks that change.

S18: a whole sign-off of the ECO's configuration on L46
-------------------------------------------------------

S18 ran ``signoff run signoff/epidote_rip_band_late.toml`` in the working tree on L46. 30 checks passed, the frozen check against L43 and the goals among them (cells added, removed, resized and moved 0, nets rerouted 58), with setup +0.266 ns and hold +0.079 ns, DRC and LVS clean. Two failed, neither on the layout:

.. code-block:: text

   ERROR faults       1 of 2 items passed, 119 s
           error set_between_frames: patch exited with 1: 1 out of 1 hunk FAILED
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for epidote_rip_band_late: run once with --record, and commit it

The first faulty variant was rewritten against the drain's clear of ``read_in_frame`` (below) while S18 ran, and no longer applied to the copy that S18 had made. The record needs a run with ``--record``, which ``make signoff RECORD=--record`` gives.

L47: a drain clears ``read_in_frame``
-------------------------------------

Both benches of the change found that a drain which ends without a core reset (``CTRL.POWER`` set again during DRAIN) set ``BAND_LATE``: the drain stops the readout at the end of a line inside a frame, and when ``drain_req`` falls the readout idles for one cycle before the next line, which the wait took for a band wait. The expander unit bench saw it after 612 of 638 drains at seed 1 and ``LANES`` = 8. The function says that a drain never sets the bit, so a drain request now clears ``read_in_frame``. In the layout that takes two more spares of sw40, its second inverter and its AOI21 (next state = held value and not drain), and two more nets. L47 (DEF sha256 ``2e96b530...``) routed with 0 violations and 0 antenna violations, in a clean clone of c0ef637 that built L43 byte for byte first:

.. code-block:: text

   nets changed: 60 (26 new), nets removed: 0
   mask Metal5: 0 shapes removed, 2 added
   mask Via4: 0 shapes removed, 2 added
   masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The two Via4 taps are L46's. L47 is the layout of release 3.1.

The spares used on L47 and their new connections, from the edit stage's list (``reports/8_0_band_late.used_spares.tsv``), 30 spares and 79 pins:

.. code-block:: text

   spare_aon4_and2    A=band_late_wait_leg2 B=net13843 X=band_late_wait_clamped
   spare_aon4_aoi21   A1=scan_17_41 A2=band_late_clear_n B1=band_late_set Y=band_late_status_next_n
   spare_aon4_inv0    A=band_late_status_next_n Y=band_late_status_next
   spare_aon4_inv1    A=_0297_ Y=band_late_decode_id_n
   spare_aon4_mux2    S=net10752 A0=_0431_ A1=band_late_read_5_any X=band_late_read_5_next
   spare_aon4_nand2   A=_0585_ B=net25230 Y=band_late_clear_n
   spare_aon4_nand3   A=_0286_ B=scan_17_51 Y=band_late_enable_read_n
   spare_aon4_nor2    A=_0321_ B=band_late_decode_id_n Y=band_late_id_read
   spare_aon4_or2     A=_0460_ B=band_late_id_read X=band_late_read_8_next
   spare_aon5_and2    A=band_late_wait_clamped B=net21803 X=band_late_set
   spare_aon5_aoi21   A1=scan_17_41 A2=scan_17_51 B1=_0626_ Y=band_late_irq_next_n
   spare_aon5_dff0    D=band_late_status_next
   spare_aon5_dff1    D=band_late_enable_next
   spare_aon5_inv0    A=band_late_irq_next_n Y=band_late_irq_next
   spare_aon5_inv1    A=_0431_ Y=band_late_read_5_old_n
   spare_aon5_mux2    S=_0602_ A0=net25230 A1=scan_17_51 X=band_late_enable_next
   spare_aon5_nand2   A=_0284_ B=scan_17_41 Y=band_late_status_read_n
   spare_aon5_nand3   A=band_late_status_read_n B=band_late_enable_read_n C=band_late_read_5_old_n Y=band_late_read_5_any
   spare_sw40_and2    A=band_late_readout_stopped B=scan_13_1168 X=band_late_wait_now
   spare_sw40_aoi21   A1=band_late_in_frame_held_n B1=net30786 Y=band_late_in_frame_next
   spare_sw40_buf     A=band_late_wait X=band_late_wait_leg0
   spare_sw40_dff0    D=band_late_in_frame_next
   spare_sw40_dff1    D=band_late_wait_now
   spare_sw40_inv0    A=u_core.u_expander._14854_ Y=band_late_frame_end_n
   spare_sw40_inv1    A=band_late_in_frame_held Y=band_late_in_frame_held_n
   spare_sw40_mux2    S=u_core.u_expander._10776_ A0=scan_13_1168 A1=band_late_frame_end_n X=band_late_in_frame_held
   spare_sw40_nor2    A=u_core.u_expander.read_active B=net30786 Y=band_late_readout_stopped
   spare_sw40_or2     A=band_late_wait_now B=scan_13_1169 X=band_late_wait
   spare_sw49_buf     A=band_late_wait_leg0 X=band_late_wait_leg1
   spare_sw58_buf     A=band_late_wait_leg1 X=band_late_wait_leg2

The nets rerouted on L47, from the DEF comparison (``make band-late-compare``), with the layers and vias of each net's wiring:

.. code-block:: text

   _0284_: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   _0286_: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   _0297_: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   _0321_: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   _0431_: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   _0460_: Metal1 Metal2 Metal3 Metal4 Via1_XY Via2_YX Via3_XY
   _0585_: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   _0602_: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   _0626_: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   band_late_clear_n: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_decode_id_n: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   band_late_enable_next: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   band_late_enable_read_n: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_frame_end_n: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   band_late_id_read: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_in_frame_held: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_in_frame_held_n: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   band_late_in_frame_next: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   band_late_irq_next: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_irq_next_n: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_read_5_any: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   band_late_read_5_next: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_read_5_old_n: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_read_8_next: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_readout_stopped: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_set: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_status_next: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_status_next_n: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_status_read_n: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_wait: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   band_late_wait_clamped: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_wait_leg0: Metal1 Metal2 Metal3 Metal4 Via1_XY Via2_YX Via3_XY
   band_late_wait_leg1: Metal1 Metal2 Metal3 Metal4 Via1_XY Via2_YX Via3_XY
   band_late_wait_leg2: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   band_late_wait_now: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   net10752: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   net13843: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   net21803: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   net25230: Metal1 Metal2 Metal3 Metal4 Metal5 Via1_XY Via1_YY Via2_YX Via3_XY Via4_YX
   net30786: Metal1 Metal2 Metal3 Metal4 Metal5 Via1_YY Via2_YX Via3_XY Via4_YX
   scan_13_1168: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   scan_13_1169: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   scan_17_41: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   scan_17_51: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   spare_aon4_tiehi0_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_aon4_tiehi1_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_aon4_tielo0_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_aon4_tielo1_net: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   spare_aon5_tiehi0_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_aon5_tiehi1_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_aon5_tielo0_net: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   spare_aon5_tielo1_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_sw40_tiehi0_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_sw40_tielo0_net: Metal1 Metal2 Via1_XY Via1_YY
   spare_sw40_tielo1_net: Metal1 Metal2 Metal3 Via1_XY Via2_YX
   spare_sw49_tielo0_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   spare_sw58_tielo0_net: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
   u_core.u_expander._10776_: Metal1 Metal2 Metal3 Metal4 Metal5 Via1_XY Via1_YY Via2_YX Via3_XY Via4_YX
   u_core.u_expander._14854_: Metal1 Metal2 Metal3 Metal4 Via1_XY Via1_YY Via2_YX Via3_XY
   u_core.u_expander.read_active: Metal1 Metal2 Metal3 Metal4 Metal5 Via1_XY Via1_YY Via2_YX Via3_XY Via4_YX

A listed net's wiring is its whole wiring on L47, kept and new, so the 18 nets that only gained a branch show the layers of their kept wire as well. The masks that changed, counted by the same comparison with wires joined along their lines, are those of L47's comparison above.

.. list-table::
   :header-rows: 1

   * - Layout
     - Route
     - Masks changed
     - Metal5 and Via4
   * - L44
     - 1 short on Metal2
     - -
     - -
   * - L45
     - 0 violations, 0 antennas
     - Metal1 to Metal5, Via1 to Via4
     - 15 Metal5 shapes and 10 Via4 cuts removed
   * - L46
     - 0 violations, 0 antennas
     - Metal1 to Metal5, Via1 to Via4
     - 2 Via4 cuts and their pads added
   * - L47
     - 0 violations, 0 antennas
     - Metal1 to Metal5, Via1 to Via4
     - 2 Via4 cuts and their pads added

Not checked here: the kit's stricter antenna deck on the ECO's GDS.
