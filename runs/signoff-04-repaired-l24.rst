Sign-off of the repaired layout L24
===================================

Run S4: ``signoff run signoff/epidote_rip.toml --record`` on layout L24 (7_eco, the flow of commit 03b21df on the frozen RTL of 79d1003), started at 18:52 on 2026-12-24 and alone on the machine, 39 min 10 s (315 min of CPU). It wrote the figures that ``runs/signoff.csv`` holds now.

.. code-block:: text

   SIGNOFF FAIL epidote_rip (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt,
   levels, faults, record
   figures: bench_line_cycles=64 bench_band_cycles=2618 synth_cells=1.6126e+05 die_area_um2=6.2471e+06
   core_area_um2=6.2044e+06 cell_area_um2=3.684e+06 wire_length_um=1.6568e+07 power_mw=168.49 period_ns=6.451
   setup_slack_ns=0.044784 hold_slack_ns=-0.099374 timed_endpoints=1.2861e+05 exceptions=11

Against S3, the port buffers and the three NW.b1 places are mended: electrical and DRC pass. The placement check passes too (see the record of S1). LVS, routing, the grid, antennas, IR drop, power, clocks, crossings, equivalence, the netlist simulations, coverage and mutants pass as before.

.. list-table:: Main figures
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - setup, func, slow corner
     - +0.045 ns, ``u_expander.read_line[0]`` to ``u_bitmap.group_toggles[418]``
     - 0
   * - hold, fast corner, func and shift
     - -0.099 ns, one endpoint
     - 0
   * - static drop
     - 0.38% on ``VDD_SW``, 0.52% on ``VDD_AON``, 0.58% on ``VSS``
     - 1.6%
   * - power, workload at the typical corner
     - 168.5 mW
     -
   * - port skew, ``clk`` and ``reg_clk``
     - 0.126 ns and 0.008 ns
     - 0.5 ns
   * - coverage
     - 99.4% of lines, 99.3% of branches
     - 90%
   * - mutants
     - 28 of 30, and 18 of 20 in control logic
     - 26 and 14

Failure
-------

.. code-block:: text

   FAIL  slack        59 of 63 items passed, 1051 s
     fail hold/func/typ_1p20V_25C: -0.005965 ns (at least 0), u_core.g_lane[3].u_lane.u_merge.write_index[5]$_DFFE_PP_/Q
          to u_core.g_lane[3].u_lane.u_buffer_0.u_macro/B_ADDR[5]; 1 of 61778 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.099358 ns (at least 0), same path; 1 of 61778 endpoints miss
     (the same two in mode shift)

The repair stage read +0.065 ns of hold on the whole layout, on sign-off's parasitics. Two things separate it from sign-off here. The flow times with the kit's cell views (revision 0.1.4) and sign-off with an older copy (0.1.3), and the tree stage lays 0.15 ns of hold margin on the SRAMs' clock pins, which the repair stage does not. The next round gives the repair stage that margin on the SRAM clock pins, or a delay cell on this one input, and is judged by sign-off again. The miss stands in ``signoff/pending``.

Not run or not judged
---------------------

- The kit's extra DRC rules and the density check were not run (``decks.extra_rules`` is false for a design of this size).
- The SRAMs are black boxes to DRC and LVS.
- The drop analysis feeds each supply at its TopMetal2 pin shapes, as ideal sources.
