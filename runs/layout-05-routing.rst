Global route, grid DRC and routed timing
========================================

Runs L11 to L19.

Cause
-----

The first global route (L11) exceeded the adjusted capacity by 48,614 tracks on 30,403 gcell edges, most of it over the expander's line bitmap in the south half, between x = 1,000 and 2,000 um. The router found free tracks for all of it, but at up to 141% of what detailed routing can fill.

The first detailed route (L14) left 48 violations, all in the supply taps and spines that the grid script draws: tap edges off the 5 nm grid, two via arrays on one crossing of a tap and an always-on strap, and the VDD_AON spine 0.96 um from a VSS strap of the strip.

.. code-block:: text

   Violations left: 32 Off Grid on TopMetal2, 15 Cut Spacing on TopVia2, 1 Metal Spacing on TopMetal1.

After routing, the extracted setup slack was up to 0.8 ns worse than on the global routes, on the line bitmap's read and on ``bus_in`` into the bus stages.

Fix
---

- Routability-driven global placement (L12) swells cells where global routes crowd.
- After antenna repair and legalization the design is routed again in full and repaired on those routes (L13), since an incremental route keeps the overflow of routes it does not touch.
- Tap corners are snapped to 10 nm, a via array is dropped only where the grid has none, and each spine continues the strip's own strap of its net (L15, first counted clean in L16).
- Setup repair on the global routes keeps 0.3 ns (L17), then 0.5 ns (L18).
- The last repair on the global routes is followed by an incremental route of the nets it changed, which L18 left to the detailed router (L19).

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks, edges)
     - DRC after detailed route
     - WNS routed (ns)
     - TNS routed (ns)
     - Hold routed (ns)
   * - L11
     - 48,614 on 30,403
     - not routed
     -
     -
     -
   * - L12
     - 30,016 on 21,127
     - not routed
     -
     -
     -
   * - L13
     - 12,796 on 9,664
     - not routed
     -
     -
     -
   * - L14
     - 12,796 on 9,664
     - 48
     - not measured
     - not measured
     - not measured
   * - L16
     - 7,947 on 4,795
     - 0
     - -0.626
     - -15.224
     - -0.035
   * - L17
     - 5,422 on 3,901
     - 0
     - -0.493
     - -2.006
     - +0.026
   * - L18
     - 2,792 on 1,369
     - 0
     - -0.308
     - -1.554
     - -0.038
   * - L19
     - 2,837 on 1,855
     - 0
     - -0.275
     - -1.774
     - -0.039

L19 routed in 53 s with no violation left and no antenna fault in the router's check. Its worst paths are the line bitmap's read, then the store's read data:

.. code-block:: text

   -0.275 u_core.u_expander.read_word[3]$_DFFE_PN0P_ u_core.u_expander.u_bitmap.read_toggles[113]$_DFFE_PP_
   -0.213 u_core.u_store.g_half[0].u_beat0.u_macro u_core.u_store.g_half[0].u_beat0.rdata[59]$_DFF_P_
   -0.182 u_core.u_store.g_half[0].u_beat1.u_macro u_core.u_store.g_half[0].u_beat1.rdata[39]$_DFF_P_

Hold misses by up to 0.039 ns at the fast corner, on ``bus_in`` bits into the bus stages. Three nets exceed their capacitance limit, by up to 0.012 pF.

Failed or not checked
---------------------

- L19 misses setup by 0.275 ns and hold by 0.039 ns once routed. No repair runs after detailed routing.
- L14's routed timing was first read without wires, because the extraction was not handed to the timer. That report was thrown away.
- The kit's DRC and LVS decks, sign-off and the drop analysis have not been run on the routed layout.
