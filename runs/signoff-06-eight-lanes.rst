Sign-off of the first eight-lane pass
=====================================

Runs S7 and S8: ``make signoff RECORD=--record THREADS=6`` in a clean clone of the working tree with an empty build folder and an empty HOME, beside the lock folder, on 2026-12-25, with only short simulation runs of the expander's benches beside them.

Run S7
------

S7 ran at commit 43333b2 from 08:27 to 09:09 (42 min): the flow to GDS 7.8 min, the own checks 12.5 min and ``signoff run`` 22 min. Its layout was the same as L35, with setup +0.1305 ns and hold +0.0104 ns. Every own check passed: floorplan, domains, clock crossings, TopMetal2, switched cells, the four-state run, equivalence, the scan shift and the clamp simulation with 21 SRAMs unknown at each power-up. Sign-off failed on one check and left the die-area goal open:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 186 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 6.4925e+06 (at most 6.2471e+06) [open: the RTL freeze of release 2.0 sets a new outline ...]
   SIGNOFF FAIL epidote_rip (not signed off): 27 passed; failed: rtl; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The RTL check reads the RTL as its own netlist. The expander's span queue was an array of eight entries, each behind a clock gate of its own, which the reader took as one memory written from eight clocks and could not map:

.. code-block:: text

   Not mapping memory \queue_end in module \rip_expander_fetch$epidote_rip.u_core.u_expander.u_fetch (write clock 1 is incompatible with other clocks).

The entries were made registers of their own (commit 7c51b2b). With a clock gate each, and then on the plain clock with an enable, the check then found 27 registers of the queue and its head, and the readout's run flag, with next states that differ from the RTL's from free start states. The equivalence check, which starts from power-up, proved the same synthesized netlist equal to the RTL (``make equiv-synth``). The queue and the flag are therefore listed under ``[[retimed]]`` in the sign-off configuration, and the check passed on the synthesized netlist in 666 s, with 1,450 of its 74,473 compare points resting on its random runs rather than a proof. Which unreachable states synthesis used there was not found.

Between S7 and S8 the RTL changed twice more: the band gate of commit 61585c9, which the expander's unit bench called for, and the queue registers above.

S7 figures
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 (L35's flow, RTL of e6d37fd)
   * - Setup, hold (worst mode and corner)
     - +0.1305 ns, +0.0104 ns
   * - Cells as synthesized, placed
     - 125,433, 149,087
   * - Cell area
     - 2.589 mm2
   * - Power at the peak window (169,071 to 182,283 ns)
     - 244.5 mW
   * - Drop ``VDD_AON``
     - 0.806% (9.67 mV at the port buffer ``input24529``, west edge of the channel)
   * - Drop ``VDD_SW``
     - 0.548% (6.58 mV at ``u_core.u_intake.in_data[53]``, north edge)
   * - Drop ``VSS``
     - 1.064% (12.8 mV at ``input24529``)
   * - Lines and branches covered, mutants killed
     - 99.5%, 99.4%, 86.7% (85.0% in control)
   * - Wire, vias, router violations
     - 9.718 m, 1,168,986, 0

Run S8
------

S8 ran at commit 7c51b2b from 09:35 to 10:27 (52 min): the flow to GDS 10.3 min, the own checks 16 min and ``signoff run`` 25.4 min, beside the expander's unit bench at first. It built layout L36 from the frozen RTL. Sign-off passed every check but the goals, where the die area stands open as listed:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 919 s
   PASS  ir           3 of 3 items passed, 1139 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN epidote_rip (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

One own check failed, so ``make signoff`` ended with exit 2:

.. code-block:: text

   domains: 514 bus stage cells, 2 outside the middle third
   FAIL domains: 2 of 514 bus stage cells outside the middle third

Placement pulls all 514 stage cells east, toward ``bus_out``, so they pile against the east end of the range that the flow holds them to, 40 um inside the middle third. Legalization spread the pile, and two flops ended 2.88 um past the third, 43 um from the line. The other own checks passed. The flow now holds the stages 100 um inside the third (commit b6cffba). Placed again from S8's netlist, the stage cells span x = 1,860.96 to 2,025.60 um, 55 um inside the third, and the check passes.

The drop rose from S7 to S8 on the always-on rail and on ground, at port buffers of the neighbor bus at the west end of the channel:

.. list-table::
   :header-rows: 1

   * - Figure
     - S7
     - S8
   * - Setup, hold
     - +0.1305, +0.0104 ns
     - +0.1487, +0.0111 ns
   * - Cells as synthesized, placed
     - 125,433, 149,087
     - 125,777, 149,652
   * - Cell area
     - 2.589 mm2
     - 2.595 mm2
   * - Power at the peak window
     - 244.5 mW
     - 248.6 mW (169,122 to 182,335 ns)
   * - Drop ``VDD_AON``
     - 0.806%, 9.67 mV at ``input24529`` (5.83, 1148.84)
     - 1.026%, 12.3 mV at ``input24784`` (5.83, 1148.84)
   * - Drop ``VDD_SW``
     - 0.548%, 6.58 mV
     - 0.471%, 5.65 mV at ``core_reset_tree_0_209`` (2446.54, 1157.17)
   * - Drop ``VSS``
     - 1.064%, 12.8 mV at ``input24529``
     - 1.408%, 16.9 mV at ``input24754`` (5.94, 1145.03)
   * - Mutants killed, all and in control
     - 86.7%, 85.0%
     - 90.0%, 90.0%
   * - Port skew, clock skew
     - 0.151, 0.309 ns
     - 0.128, 0.248 ns
   * - Wire, vias
     - 9.718 m, 1,168,986
     - 9.521 m, 1,145,531

Both drops are within the specification's 1.6%, and ``VSS`` in S8 is over the 1.2% that the grid was designed for. The worst pins of both are the input buffers of ``bus_in`` on the west edge at the top of the channel, about 200 um from the west taps. The cause of the rise between two layouts that differ only in the expander's span queue was not analysed.

Run S9
------

S9 ran at commit b6cffba, with the bus stages held 100 um inside the middle third, from 10:27 to 11:26 (59 min): the flow to GDS 13.0 min, the own checks 18.3 min and ``signoff run`` 28.0 min, alone on the machine. It built layout L37. Every own check passed, among them the floorplan check with no bus stage cell outside the middle third, and sign-off left only the die-area goal open, so ``make signoff`` exited 0:

.. code-block:: text

   check_floorplan: PASS, 0 faults
   CLAMP PASS 3 power-ups, 2 frames and 8641 bitmap beats compared, 147036 switched nets unknown in standby, ...
   PASS  drc          3 of 3 items passed, 1662 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN epidote_rip (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (L37)
   * - Setup, hold
     - +0.0746 ns (func, slow corner), +0.0113 ns
   * - Global route after repair, routed before repair
     - +0.113 ns, +0.075 ns
   * - Cells as synthesized, placed
     - 125,777, 148,426
   * - Cell area
     - 2.591 mm2
   * - Power at the peak window (169,122 to 182,335 ns)
     - 252.6 mW
   * - Drop ``VDD_AON``
     - 0.952%, 11.4 mV at ``input24751`` (5.83, 1141.28)
   * - Drop ``VDD_SW``
     - 0.492%, 5.9 mV at ``core_reset_tree_0_211`` (2492.14, 1157.17)
   * - Drop ``VSS``
     - 1.276%, 15.3 mV at ``input24754`` (5.94, 1145.03)
   * - Clock means at the slow corner (``make check-clocks``)
     - 2.188 ns always-on ``clk``, 2.120 ns switched ``clk``, 2.056 ns ``reg_clk``, worst crossing pair 0.124 ns
   * - Port skew, clock slew
     - 0.162 ns (``clk``), 0.006 ns (``reg_clk``), 97.6 ps
   * - Lines and branches covered, mutants killed
     - 99.5%, 99.4%, 90% (90% in control)
   * - Wire, vias, router and DRC violations
     - 9.483 m, 1,131,154, 0, 0

In S7, S8 and S9 alike the worst setup path is a span buffer's read into the register at its pins (S9: lane 6, ``u_buffer_1`` ``A_DOUT[27]``), the path that the specification gives about 0.4 ns after access, derate and uncertainty. Its slack moved between +0.075 and +0.149 ns from layout to layout. The ``VSS`` drop stays over the grid's design figure of 1.2%.

Items carried over from release 1.0
-----------------------------------

We looked again at four figures that release 1.0 left unsteady, on the output of S7, S8 and S9 and the logs of L37. Nothing below changes the layout.

Drop at the west end of the channel. In release 1.0 the ``VDD_AON`` drop rose from 6.26 to 9.17 mV at a repair buffer in the channel. At eight lanes the worst pin of ``VDD_AON`` and of ``VSS`` is instead one of the input buffers of ``bus_in`` at the west edge (x 5 to 50 um, y 1,115 to 1,153 um). Each of these buffers drives about 2.0 mm of wire to its register in the bus stage, which the floorplan holds in the middle third of the channel (``input24754`` drives 2,023 um to ``u_aon.u_bus_pipe.stage_data[178]`` at x = 1,944 um). In the peak window the bus toggles every cycle, so each buffer draws 30 to 60 uW, and about 120 of them sit within 100 um of the worst pin. The nearest tap is about 100 um east and 85 um south. The drop at that pin follows their power at the same rate in all three runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Power within 100 um of the worst pin
     - ``VSS`` drop
     - ``VDD_AON`` drop
   * - S7 (L35)
     - 3.89 mW, 128 cells over 1 uW
     - 12.8 mV, 3.28 mV/mW
     - 9.7 mV, 2.49 mV/mW
   * - S8 (L36)
     - 5.17 mW, 128 cells
     - 16.9 mV, 3.27 mV/mW
     - 12.3 mV, 2.38 mV/mW
   * - S9 (L37)
     - 4.64 mW, 120 cells
     - 15.3 mV, 3.30 mV/mW
     - 11.4 mV, 2.46 mV/mW

The spread between layouts therefore comes from the sizes and loads that repair gives these buffers, not from the grid. In S9 they carry 17% of the always-on rail's 27.9 mW. A repeater part way along each wire would spread that current over the channel and halve the load at the edge. That is not done in L37, and its effect on the drop has not been measured.

Global-route forecast. After its repair, global routing read 0.07 ns (L34), 0.49 ns (L36) and 0.04 ns (L37) from the routed slack. In L34 and L37 the worst path at global route is the one that binds once routed, a span buffer's read in lane 6 (L37: +0.113 ns at global route, +0.075 ns routed). In L36 the last repair also ended on that read, at +0.141 ns, but after the final legalization and incremental route a single endpoint read -0.339 ns (the total negative slack equals the worst), and the routed layout had no such path (+0.149 ns). Which endpoint it was is not known, since L36's global-route database was not kept. The forecast is therefore good to about 0.07 ns where the SRAM read binds, and the last incremental route can put a detour on one net that detailed routing does not take.

Clock arrivals. In release 1.0 ``reg_clk`` reached its registers about 0.2 ns after ``clk``. In L37 (``make check-clocks``, slow corner) ``reg_clk`` arrives at a mean of 2.056 ns, against 2.188 ns for the always-on and 2.120 ns for the switched ``clk`` registers. The ``clk`` registers that meet ``reg_clk`` arrive at 2.068 to 2.175 ns, so the worst pair is 0.124 ns apart, within the bound of 0.30 ns. The tree stage chose a delay chain of 11 buffers, which on placement estimates put the middle of those ``clk`` arrivals 0.025 ns after ``reg_clk``. Routed, the gap is 0.066 ns. A buffer of the chain is worth about 0.13 ns, so ``reg_clk`` is within half a step of its target.

CI time. ``bash .ci/run`` took 24.5 minutes from a clean clone of 73347cd, against 37.6 minutes in release 1.0 and the aim of 30 (record *CI run from a clean checkout*).
