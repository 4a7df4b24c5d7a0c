Hold with the kit's own cell views
==================================

The read-back of the hand-off views of L38 timed the netlist at -0.08 ns of hold at the fast corner in ``func`` and ``shift``, where sign-off passed at +0.012 ns. Read one corner a session, as the read-back now does, it gave the same figures, so mixed corners were not the cause. The cause is the cell views. Sign-off, and every stage of the flow after it, times the cells with the copy that the flow platform carries (revision 0.1.3 of June 2025). The read-back, like a chip flow, reads the kit's own views (revision 0.1.4 of November 2025). On L38, with sign-off's extraction and the functional constraints, the same path reads:

.. list-table::
   :header-rows: 1

   * - Cell views
     - Launch clock
     - Capture clock
     - Library hold
     - Slack
   * - kit, 0.1.4
     - 0.787 ns
     - 1.062 ns
     - 0.092 ns
     - -0.078 ns
   * - platform, 0.1.3
     - 0.819 ns
     - 0.992 ns
     - 0.093 ns
     - +0.020 ns

(``u_core.u_expander.u_writer.accumulator[20]`` into the scan data input of ``u_core.g_lane[3].u_lane.u_queue.entries[0][75]``, fast corner.) With the newer views the launch clock arrives earlier and the capture clock later, so the skew between the two branches grows from 0.173 to 0.275 ns. With them, 252 endpoints of L38 miss hold in ``func``, by up to 0.08 ns and 10.5 ns in all. Sign-off does not see this, but a chip that times the block with the kit it was built from would.

Fix
---

The flow keeps the platform's views, so that its figures stay within picoseconds of sign-off's. The routed repair now also loads a corner ``fast_kit``, the fast corner with the kit's cell views and sign-off's fast extraction, and mends hold there as well as at the platform's corners.

The first version (commit 669dd76) added the corner to both sessions of the routed repair. The shift session, which times only the shift constraints, put 365 hold buffers in, against 35 before. The functional session then found one lane path at -0.306 ns, and its setup repair brought it to +0.207 ns on estimated wires. Sign-off run S11, from a clean clone of that commit, failed on it once routed:

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 394 s
           fail setup/func/slow_1p08V_125C: -0.15435 ns (at least 0), u_core.g_lane[4].u_lane.build_select$_DFFE_PN0P_/Q
           to u_core.g_lane[4].u_lane.u_merge.ends_after$_DFF_P_/D; 1 of 47563 endpoints miss, by 0.1544 ns in all

The path starts with ``rebuffer21535``, an ``sg13g2_buf_1`` that the functional session added and that drives 137 fF once routed, 0.72 ns. S11 passed every other check up to the drop (lock, design, size, placement, bench, structure, antenna, grid, crossings, equivalence, coverage, macros, parasitics, electrical, corners, mutants, exceptions, clocks, constrained, sdc, power, rtl, gatesim, routing, ir) and was stopped during DRC.

The corner now joins only the functional session (commit c719b1d), which protects functional setup while it mends hold. The shift session again adds 35 buffers, and the functional one 359. On a trial of that flow from S11's routed layout, sign-off's slack check passed (setup +0.2065 ns, hold +0.0626 ns), and the register paths timed with the kit's views on sign-off's extraction held at +0.011 ns in ``func`` and in ``shift``.

Run S12
-------

S12 ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of c719b1d with an empty build folder and an empty HOME, from 15:03 to 15:46 on 2026-12-25 (42.8 min: the flow to GDS 7.8 min, the own checks 12.7 min and ``signoff run`` 22.3 min). Its final DEF is byte for byte the trial's, layout L39. Every own check passed, and sign-off left only the die-area goal open, so the target exited 0:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 355 s
   PASS  drc          3 of 3 items passed, 1326 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN epidote_rip (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S10 (L38)
     - S12 (L39)
   * - Setup, func at the slow corner
     - +0.2068 ns
     - +0.2065 ns, lane 7 SRAM read
   * - Hold, fast corner (platform views, sign-off)
     - +0.0121 ns
     - +0.0626 ns
   * - Register hold, fast corner, kit views on sign-off's extraction
     - -0.08 ns, 252 endpoints (``func``)
     - +0.011 ns (``func`` and ``shift``, on the identical trial layout)
   * - Netlist read-back of the views, fast corner hold (kit views, the views' SPEF)
     - -0.08 ns
     - +0.01 ns
   * - Cells placed, cell area
     - 148,099, 2.583 mm2
     - 148,457, 2.587 mm2
   * - Power at the peak window
     - 250.2 mW
     - 250.4 mW
   * - Drop ``VDD_AON``, ``VDD_SW``, ``VSS``
     - 0.670%, 0.556%, 0.919%
     - 0.670%, 0.545%, 0.919%
   * - Wire, vias
     - 9.607 m, 1,149,379
     - 9.612 m, 1,150,756

Setup was not repaired for the kit's views. With the kit's slow views on sign-off's slow extraction of L39, the register paths keep +0.025 ns (``u_core.g_lane[4].u_lane.u_merge.ends_after``) against +0.207 ns with the platform's, and the input path into ``u_core.u_intake.obj_tready`` reads -0.031 ns in a session that reads the views' SDC. That session counts the port budgets from reference pins differently from sign-off, which on port paths has differed by up to 0.2 ns (record *Timer correlation on L38*), so the input figure is not confirmed either way. The netlist read-back, on the views' own SPEF, reads -0.06 ns of setup in ``func`` at the slow corner. The timing views are written with the platform's cell views.
