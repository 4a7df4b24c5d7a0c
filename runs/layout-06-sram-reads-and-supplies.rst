SRAM reads, supplies and ties
=============================

Runs L20 to L22, on the RTL with the two-stage bitmap read (0f3f53a), after the first whole sign-off run (S1).

Cause
-----

S1 failed the layout on four counts that the flow's own reports did not show: the router's antenna fill took the switched supply inside always-on rows (``VDD_AON [ANTENNA_100/VDD] with VDD_SW``), rows stood 1 um from the SRAMs' N-wells (``NW.b1``, 3 places), the SRAMs' tied pins shared tie nets that crossed the die (1.903 ns slew at ``A_BM[12]``), and the tie net of ``scan_out[16]`` kept the port's name. Its setup figure, -0.761 ns, was 0.49 ns worse than the flow's, because sign-off extracts the slow corner at 1.12 times the nominal wire load.

With these fixed and the bitmap read in two stages, L20 missed by 0.336 ns at global route on the record store's read, from the SRAM clock to ``rdata``:

.. code-block:: text

   3.292 ^ u_core.u_store.g_half[0].u_beat1.u_macro/A_CLK
   5.509   8.801 ^ u_core.u_store.g_half[0].u_beat1.u_macro/A_DOUT[35]
   0.190   9.166 ^ u_core.u_store.g_half[0].u_beat1.rdata[35]$_DFF_P_/D   (wire of 0.238 pF)
           9.271 ^ ...rdata[35]$_DFF_P_/CLK
          -0.336   slack (VIOLATED)

The tree builder clocked the SRAM 0.47 ns after the register that takes its data, and placement had put that register about a millimetre from the pin.

Fix
---

- L20: the flow's wire estimates are scaled by corner as sign-off's are, hold repair keeps 0.08 ns, each SRAM gets tie cells of its own, rows keep 2 um from the SRAMs, the router's fill joins the domain of its rows, and the stitch renames the tie net.
- L21: the SRAMs' clock pins leave the net for the tree build and are hung on a copy of the leaf buffer of their read registers.
- L22: the copy hangs one level above that leaf, and every register that takes an SRAM's read data (494 of them) stands beside its pin through global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup path at global route
     - Setup at global route (ns)
     - Routed setup (ns)
     - Routed hold (ns)
   * - L20
     - store read, ``A_CLK`` to ``rdata``
     - -0.336
     - not reported
     - not reported
   * - L21
     - store read, ``A_CLK`` to ``rdata``
     - -0.132
     - not routed
     - not routed
   * - L22
     - span buffer read, ``A_CLK`` to ``a_rdata``
     - -0.272
     - -0.208
     - -0.063

The routed figures of L22 come from ``make report-route``, which reads one nominal extraction for both corners. Its failing setup paths are all in the line bitmap's write, from the registered word flags to the words' clock gates and flops (-0.208 ns at ``g_buffer[0].g_word[6].u_gate``); no SRAM path fails. Its hold misses are into the span buffers' inputs (-0.063 ns at ``u_buffer_0`` from ``u_merge.out_span[5]``) and between bitmap words.

L22 routed in 9 min 38 s from the floorplan with no router violation, 236 antenna diodes and 158,547 fill cells. The router's count of global routes over the adjusted capacity was 36,824 tracks on 25,962 gcell edges, all with free tracks.

Not done
--------

The last misses are left to a repair on the routed database, as an ECO stage. Sign-off's own figures for L22 are in the record of run S2.
