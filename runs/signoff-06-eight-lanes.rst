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
