Sign-off of the routed layout L22
=================================

Run S2: ``signoff run signoff/epidote_rip.toml`` on the routed layout of run L22 (6_final, commit 1741608 and the RTL of 0f3f53a), started at 16:24 on 2026-12-24. After 33 min 27 s the operating system stopped the run for lack of memory, while the kit's DRC and LVS ran beside the flow's own extraction run of the next layout. An earlier start of the same run had been stopped the same way after 13 min 48 s, beside two partial sign-off runs on the ECO trials. The checks that had finished by then stand below; drc, lvs, routing, goals and record were not reached.

.. code-block:: text

   PASS lock design size bench coverage structure grid antenna crossings equiv macros parasitics
        corners rtl gatesim power exceptions clocks constrained sdc ir
   FAIL placement electrical slack
   OPEN mutants

Against S1, the checks that had failed on the supplies, the tie nets, the scan port, the crossing and the unread inputs now pass: structure, grid, crossings, equiv, rtl, gatesim, power and ir.

Failures
--------

.. code-block:: text

   FAIL  slack        60 of 63 items passed, 1014 s
     fail setup/func/slow_1p08V_125C: -0.6256 ns (at least 0), u_core.u_expander.u_bitmap.set_end[6]$_DFF_P_/Q
          to u_core.u_expander.u_bitmap.g_buffer[0].g_word[6].u_gate.u_cell/GATE; 68 of 61781 endpoints miss,
          by 12.87 ns in all
     fail hold/func/fast_1p32V_m40C: -0.061125 ns (at least 0), u_core.g_lane[0].u_lane.u_merge.out_span[5]$_DFF_P_/Q
          to u_core.g_lane[0].u_lane.u_buffer_0.u_macro/B_DIN[5]; 2 of 61778 endpoints miss
   FAIL  electrical   12 of 28 items passed
     fail slew/func/slow_1p08V_125C: 9 pins over; worst u_core.u_expander.u_bitmap.g_buffer[0].g_word[11].u_gate.u_cell/SCE
          3.042 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 8 pins over; worst rebuffer56217/Y 350.3 fF (at most 300)
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_15_59_0__0204_/X 12 (at most 8)
   FAIL  placement    2 of 3 items passed
     fail legal: check_placement: region placement (944): ANTENNA_44, ANTENNA_60 and 942 more

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - setup, 68 endpoints, all in the line bitmap's write into its word clock gates and flops
     - The flow repaired on its own extraction, which read the path 0.42 ns better than sign-off's.
     - A repair stage on the routed layout that reads sign-off's own extraction (the ECO stage, run L23).
   * - hold, 2 endpoints into a span buffer's write data
     - The same difference at the fast corner.
     - The same stage.
   * - slew at the word clock gates' scan enable
     - The functional constraints hold ``scan_en`` at 0, so no repair saw the slew of its tree.
     - Electrical repair in the shift session, which leaves ``scan_en`` free.
   * - capacitance, 8 repair buffers
     - Repair on the global routes sized for wires that detailed routing lengthened.
     - Electrical repair in the ECO stage.
   * - fanout 12 on a leaf's parent
     - Four SRAM clock copies (two ports of two facing span buffers) hung on one net.
     - A copy hangs only on a net with fewer than eight loads: one level above the leaf, else the leaf's input, else higher.
   * - placement
     - The check read each always-on box one row low (record of S1).
     - Kept open as a fault of the check. It passed on L24 (run S4).
   * - mutants
     - The no-mutant run failed on the RTL as read back: a variable part-select in the lane is written back as a slice with a negative start, which the simulator places wrongly.
     - Fixed slices in the RTL (6eef601), and new bench cases for the survivors (79d1003).

Figures of S2: 161,269 synthesized cells and 61,781 timed endpoints. The workload's power was 0.140 W on ``VDD_SW`` and 0.021 W on ``VDD_AON``. The static drop, with the supplies fed at their TopMetal2 pin shapes, was 0.37% on ``VDD_SW``, 0.40% on ``VDD_AON`` and 0.31% on ``VSS``, against the specification's 1.6%.
