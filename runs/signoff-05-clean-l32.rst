Sign-off of L32 from a clean checkout
=====================================

Run S5: ``make signoff RECORD=--record`` in a clean checkout of commit 21ee5cd with an empty build folder, started at 01:56 on 2026-12-25 and alone on the machine. Synthesis, the layout to GDS (L32), the own checks and the whole sign-off run took 60 minutes: the flow 16.5 min, the own checks 12 min and ``signoff run signoff/epidote_rip.toml --record`` 31 min. The target exited 0. The run wrote the figures that ``runs/signoff.csv`` holds now.

.. code-block:: text

   SIGNOFF PASS epidote_rip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_line_cycles=64 bench_band_cycles=2618 bench_peak_from_ns=2.7702e+05 bench_peak_to_ns=2.8362e+05
   synth_cells=1.6135e+05 die_area_um2=6.2471e+06 core_area_um2=6.2044e+06 cell_area_um2=3.4581e+06
   wire_length_um=1.4577e+07 power_mw=185.04 period_ns=6.451 setup_slack_ns=0.10975 hold_slack_ns=0.012875
   timed_endpoints=1.286e+05 exceptions=11 excepted_endpoints=16 max_delays_ns=6.451

The own checks passed before it, each in the same target:

.. code-block:: text

   check_floorplan: PASS, 0 faults
   check_domains: PASS
   check_clocks: PASS
   check_tm2: PASS, no wide TopMetal2 lines closer than 5 um over more than 50 um
   switched_cells: PASS, 194232 instances written to build/epidote_rip/checks/switched_cells.txt.new
   GATES PASS after 2048 bitmap beats, at 15342.9 ns
   SCAN PASS 18 chains, 3796 shift cycles, at 152080.0 ns
   CLAMP PASS 3 power-ups, 2 frames and 4545 bitmap beats compared, 195019 switched nets unknown in standby,
         supply-fault window 12.804 ns, 234 register reads, at 61126.2 ns

Equivalence of the final netlist to the RTL was proved in the same target (exit 0).

.. list-table:: Main figures
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - setup, func, slow corner
     - +0.110 ns, ``u_bitmap.set_start[61]`` to the word clock gate ``g_word[61].u_gate``
     - 0
   * - hold, fast corner, func and shift
     - +0.013 ns
     - 0
   * - static drop, peak window
     - 0.764% on ``VDD_AON``, 0.442% on ``VDD_SW``, 0.680% on ``VSS``
     - 1.6%
   * - power, peak window at the typical corner
     - 185.0 mW (clock 42.8 mW, SRAMs 17.0 mW)
     -
   * - port skew, slow corner, ``clk`` and ``reg_clk``
     - 0.213 ns and 0.005 ns
     - 0.5 ns
   * - clock slew, typical corner
     - 126.7 ps
     - 150 ps
   * - cells, buffers and ties aside
     - 140,394
     - 315,000
   * - standard cell area, routed
     - 3.458 mm2 (197,015 cells), 75.0% of the core with the SRAMs
     -
   * - coverage
     - 99.4% of lines, 99.3% of branches
     - 90%
   * - mutants
     - 28 of 30, and 18 of 20 in control logic
     - 26 of 30 and 14 of 20
   * - die area (goal)
     - 6,247,052 um2
     - 6,247,100 um2

.. code-block:: text

   PASS  ir           3 of 3 items passed, 1542 s
     drop/VDD_AON: 0.76425 % (at most 1.6), 9.17 mV at rebuffer5450 (1979.97, 1126.27)
     drop/VDD_SW: 0.44167 % (at most 1.6), 5.3 mV at u_core.g_lane[0].u_lane._11819_ (729.601, 1662.78)
     drop/VSS: 0.68025 % (at most 1.6), 8.16 mV at input51265 (7.856, 1122.35)
   PASS  slack        63 of 63 items passed, 798 s
     setup/func/slow_1p08V_125C: 0.10975 ns, u_core.u_expander.u_bitmap.set_start[61]$_DFF_P_/Q
          to u_core.u_expander.u_bitmap.g_buffer[0].g_word[61].u_gate.u_cell/GATE
   PASS  drc          3 of 3 items passed, 1847 s
   PASS  lvs          12 of 12 items passed, 1742 s
     top/epidote_rip: compared 363510 instances, 198218 nets and 868 ports

Against S4, the hold miss into lane 3's span buffer is gone and the hold figure is positive in every mode and corner. Setup rose from +0.045 to +0.110 ns, power in the peak window fell from 189.8 mW (L24) to 185.0 mW, and the standard cells from 3.684 to 3.458 mm2. Port skew of ``clk`` rose from 0.126 to 0.213 ns, because the always-on registers now arrive with the switched ones. ``signoff/pending`` has no row.

Not run or not judged
---------------------

- The lock comparison had nothing to compare in a checkout outside the project's working folder. ``signoff lock`` in the working checkout reported LOCK PASS the same day.
- The kit's extra DRC rules and the density check were not run (``decks.extra_rules`` is false for a design of this size).
- The SRAMs are black boxes to DRC and LVS.
- The drop analysis feeds each supply at its TopMetal2 pin shapes, as ideal sources.
- Power comes from activity without cell delays, so glitch power is left out.
