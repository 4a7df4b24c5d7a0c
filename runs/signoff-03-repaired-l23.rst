Sign-off of the repaired layout L23
===================================

Run S3: ``signoff run signoff/epidote_rip.toml --record`` on layout L23 (7_eco, the flow of commit 135ba55 on the frozen RTL of 79d1003), started at 17:35 on 2026-12-24 and alone on the machine, 38 min 59 s (324 min of CPU). It wrote the figures of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL epidote_rip (not signed off): 26 passed; failed: drc, electrical; open: placement;
   not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_line_cycles=64 bench_band_cycles=2618 synth_cells=1.6126e+05 die_area_um2=6.2471e+06
   core_area_um2=6.2044e+06 cell_area_um2=3.634e+06 wire_length_um=1.6347e+07 power_mw=161.08 period_ns=6.451
   setup_slack_ns=0.22777 hold_slack_ns=0.056708 timed_endpoints=1.2861e+05 exceptions=11

Setup and hold now pass in all three modes at every corner, and so do LVS, routing, the grid, antennas, IR drop, power, clocks, crossings, equivalence, the netlist simulations, coverage and mutants.

.. list-table:: Main figures
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - setup, func, slow corner
     - +0.228 ns, ``u_buffer_0.u_macro/A_DOUT[3]`` to ``a_rdata[3]`` in lane 3
     - 0
   * - hold, worst of all modes and corners
     - +0.057 ns
     - 0
   * - static drop
     - 0.39% on ``VDD_SW``, 0.38% on ``VDD_AON``, 0.31% on ``VSS``
     - 1.6%
   * - power, workload at the typical corner
     - 161.1 mW
     -
   * - port skew, ``clk`` and ``reg_clk``
     - 0.135 ns and 0.008 ns
     - 0.5 ns
   * - coverage
     - 99.4% of lines, 99.3% of branches
     - 90%
   * - mutants
     - 28 of 30, and 18 of 20 in control logic
     - 26 and 14

Failures
--------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2205 s
     fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
          at (2146.16, 1767.87), (2786.72, 1520.73), (2146.16, 1520.73)
   FAIL  electrical   27 of 28 items passed, 1025 s
     fail port_buffers: 213 ports meet logic with no buffer or pad between: obj_tready, pix_tdata[0],
          pix_tdata[100], pix_tdata[101], pix_tdata[102] and 208 more
   OPEN  placement    2 of 3 items passed
     fail legal: check_placement: region placement (940): ANTENNA_230, FILLER_296_0 and 938 more

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - NW.b1, 3 places
     - Each lies 1 um outside the middle of an SRAM's pin edge (two record store halves and the band table). The rows kept 2 um from the SRAMs, which left the first row's N-well too close to an SRAM N-well that reaches that edge.
     - Rows keep 4 um above and below the SRAMs (run L24).
   * - port buffers, 213 ports
     - The clamps, and some flops, drive the output ports directly.
     - A buffer at every port after the scan stitch (run L24).
   * - placement
     - The check read each always-on box one row low (record of S1).
     - Kept open as a fault of the check. It passed on L24 (run S4), whose rows around the SRAMs differ.

Mutants
-------

The four survivors of the draw:

- 3 (all), ``scan_en`` stuck at 1 at the core clock gate's test enable: the gated clock then runs in OFF and RAIL_UP too, where the whole core is held in reset, so no output changes.
- 21 (all), lane 3's span buffer read bit 13 stuck at 0: this is bit 13 of a stored span start, and a stored start is always below 8,192.
- 96 (control), ``swap`` stuck at 0 in the logic of lane 2's ``exp_frame_last``: the expander reads the frame-last flag of the last lane only.
- 97 (control), lane 3's merge ``out_valid`` without its reset: it is cleared at the first clock edge while the reset is held, and the core clock runs during every reset.

None is reached by a short test, so none has one.
