Repeaters on the bus wires
==========================

In S7 to S9 the worst drop of ``VSS`` and ``VDD_AON`` sat at the input buffers of ``bus_in`` on the west edge. Each buffer drove about 2 mm of wire to its register in the bus stage, which the floorplan holds in the middle third of the channel, and the drop followed their power at 3.3 mV/mW (record *Sign-off of the first eight-lane pass*, Items carried over from release 1.0). Placement's first repair now puts repeaters on every wire over 1,000 um (commit 50f821a, ``repair_design -max_wire_length 1000``). It found 978 long wires and inserted 6,645 buffers where it had inserted 5,205.

Trial and run S10
-----------------

We first built the change in a scratch tree from the placement of L37's netlist and floorplan, through routing, the routed repair and the GDS (7.8 min), and ran sign-off's power and drop checks on it (``--only power,ir``) and the own checks. The drop fell on all three rails, so the change was committed. Run S10 then ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of 50f821a with an empty build folder and an empty HOME, from 12:48 to 13:30 on 2026-12-25 (41.5 min: the flow to GDS 7.9 min, the own checks 12.1 min and ``signoff run`` 21.6 min). Its final DEF is byte for byte the trial's, so both are layout L38. Every own check passed, and sign-off left only the die-area goal open, so the target exited 0:

.. code-block:: text

   check_floorplan: PASS, 0 faults
   domains: 514 bus stage cells, 0 outside the middle third
   SCAN PASS 18 chains, 2868 shift cycles, at 114960.0 ns
   CLAMP PASS 3 power-ups, 2 frames and 8641 bitmap beats compared, 146352 switched nets unknown in standby, ...
   PASS  ir           3 of 3 items passed, 973 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN epidote_rip (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (L37)
     - S10 (L38)
   * - Setup, func at the slow corner
     - +0.0746 ns, lane 6 SRAM read
     - +0.2068 ns, lane 7 SRAM read
   * - Setup, standby at the slow corner
     - +0.920 ns
     - +0.273 ns, ``bus_in_data[29]`` into its stage
   * - Hold, fast corner
     - +0.0113 ns
     - +0.0121 ns
   * - Global route after repair, routed before repair (flow's timer)
     - +0.113, +0.075 ns
     - +0.211, +0.207 ns
   * - Cells placed, cell area
     - 148,426, 2.591 mm2
     - 148,099, 2.583 mm2
   * - Power at the peak window (169,122 to 182,335 ns)
     - 252.6 mW
     - 250.2 mW
   * - Drop ``VDD_AON``
     - 0.952%, 11.4 mV at ``input24751`` (west edge)
     - 0.670%, 8.04 mV at ``u_aon.u_bus_pipe.out_data[114]`` (1,973.81, 1,028.65)
   * - Drop ``VDD_SW``
     - 0.492%, 5.9 mV
     - 0.556%, 6.67 mV at ``input24984`` (2,857.89, 2,071.61)
   * - Drop ``VSS``
     - 1.276%, 15.3 mV at ``input24754`` (west edge)
     - 0.919%, 11.0 mV at ``input24739`` (5.73, 1,137.57)
   * - Clock means, slow corner (always-on ``clk``, switched ``clk``, ``reg_clk``)
     - 2.188, 2.120, 2.056 ns
     - 2.127, 2.131, 2.179 ns
   * - Worst crossing pair (``make check-clocks``)
     - 0.124 ns
     - 0.080 ns (fast corner)
   * - Port skew (``clk``, ``reg_clk``)
     - 0.162, 0.006 ns
     - 0.076, 0.007 ns in ``func`` and ``standby``, 0.123 ns for ``clk`` in ``shift``
   * - Wire, vias, router and DRC violations
     - 9.483 m, 1,131,154, 0, 0
     - 9.607 m, 1,149,379, 0, 0
   * - Lines and branches covered, mutants killed
     - 99.5%, 99.4%, 90% (90% in control)
     - the same

Every rail is now under the 1.2% that the grid was designed for. The ``VSS`` peak stays at the west edge, where the input buffers still stand. Their own 256 routed wires are now 547 um long on average and 1,363 um at most, but placement left some repeaters at the edge too. Of the 631 wires from the ``bus_in`` pins to the stage, 137 are still over 1,000 um once routed, and 38 of those are driven from within 50 um of the west edge, among them 24 repeaters that each drive 1.9 to 2.0 mm. The cells within 100 um of the worst ``VSS`` pin draw 2.32 mW, half of S9's 4.64 mW, while the drop fell by 28%. Sign-off's drop analysis, run again on its copy of L38 with only chosen cells powered, gives 7.9 of the 11.0 mV to the 128 input buffers and 2.0 mV to 16 of the edge repeaters. Repeaters placed along the wires rather than at their ends would take more off the edge. The ``VDD_AON`` peak moved to the bus stage's registers in the middle third of the channel.

The repeaters cost the bus inputs 0.65 ns of their budget in ``standby``, where the bus stage path is the worst at +0.273 ns. In ``func`` the span buffers' reads still bind, and their slack rose by 0.13 ns for a cause we have not traced. The global-route figure lay 4 ps from the routed one.

Not run on L38: the extra DRC rules and density, as before. CI was not run on 50f821a itself.
