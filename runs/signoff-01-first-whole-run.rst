First whole sign-off run
========================

Run S1: ``signoff run signoff/epidote_rip.toml``, all checks in the three modes, started at 11:40 on 2026-12-24 on the routed layout that stood in the build folder then (a run between L16 and L18; its flow state was not kept), and finished after 29 min 15 s (241 min of CPU). The RTL was that of commit ce7a06e.

Result
------

.. code-block:: text

   SIGNOFF FAIL epidote_rip (not signed off): 14 passed; failed: mutants, gatesim, equiv, rtl,
   structure, crossings, placement, grid, routing, power, ir, drc, lvs, slack, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

The bench, coverage, macros, antennas, parasitics, corners, clocks, SDC, constraints and exceptions checks passed. The figures line read setup -0.761 ns, hold -0.034 ns, 121,410 timed endpoints, 141,490 synthesized cells and 3.158 mm2 of cells in a 5.885 mm2 core.

Failures, causes and fixes
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - gatesim, power, ir
     - ``BENCH FAIL workload clk cycle 68: scan_out 0x00404 outside test mode``
     - The testbench required ``scan_out`` to stay low outside test mode. The specification says it shows the last register of each chain once the chains are stitched.
     - The check was taken out of the testbench.
   * - structure
     - ``1 nets with drivers that can fight: scan_out[16]``
     - Synthesis tied ``scan_out[16]`` and the SRAMs' BIST pins to one tie net named after the port. The stitch moved the port to the chain, but the net kept the port's name, so the written netlist joined the tie and the last flop of chain 16.
     - The stitch renames a tie net that carries a port's name. The SRAMs get tie cells of their own.
   * - equiv, rtl
     - ``1527 of 3746 macro inputs differ``, all BIST inputs
     - The same joined net.
     - The same fix.
   * - structure
     - ``31 unread inputs``: ``reg_araddr[1:0]``, ``reg_awaddr[1:0]``, ``reg_wdata[31:8]``, ``reg_wstrb[3:1]``
     - The register port ignores the low address bits, and every writable field lies in bits 7:0.
     - Listed under ``[[allow]]`` with that reason.
   * - crossings
     - ``rst_n (asynchronous) to u_aon.u_core_reset_sync.stage_first``
     - No entry named the reset's synchronizers.
     - A ``reset`` entry for ``func`` and ``standby``.
   * - grid, lvs, routing
     - ``VDD_SW is in 2 pieces``; ``VDD_AON [ANTENNA_100/VDD] with VDD_SW``; ``VDD_AON to VDD_SW on Metal1``
     - The router's own antenna repair adds diodes and fill after the flow joins fill to the domains, so those cells took the switched supply wherever they stood.
     - After routing, cells without outputs join the domain of their rows again before the supplies are connected.
   * - drc
     - 3 of ``NW.b1: Min. PWell width between NWell regions (different net) is 1.8 um``
     - Rows kept 1 um from the top and bottom of an SRAM, and the SRAMs' N-wells reach their corners.
     - Rows keep 2 um.
   * - electrical
     - slew 1.903 ns at ``u_store...u_beat1.u_macro/A_BM[12]``; 311 fF at a repair buffer
     - The SRAM mask pins were tied high through a shared tie net that crossed the die, buffered by repair.
     - Tie cells beside each SRAM.
   * - slack
     - setup -0.761 ns, ``u_expander.read_word`` to ``u_bitmap.read_toggles``, 101 endpoints; hold -0.034 ns, 4 endpoints into the record store's address
     - A 128-word read in one cycle, and a hold margin of 0.03 ns in the flow. Sign-off extracts the slow corner at 1.12 times the nominal wire load, which the flow's estimates did not.
     - The read takes two stages (RTL), the flow's estimates scale the wire load by corner, and the hold margin is 0.08 ns.
   * - placement
     - ``check_placement: region placement (899)``
     - See below.
     - None in the design.
   * - mutants
     - no-mutant run fails on the RTL as read back without delays
     - Clock-gated registers race their data without delays.
     - Open.
   * - record
     - ``runs/signoff.csv has no row``
     - The run was not recorded.
     - A later run records.

The placement failure lists only cells in the top row of each always-on box. They lie inside the fence in the DEF, and the layout tool's own ``check_placement`` passes on the same database. Moving each box down by one row (3.78 um, which is also the core's y origin) predicts the 921 cells of a later run exactly (915 matched by name, the rest differ only in escaping), so the check read the region one row low on these layouts. It was kept open as a fault of the check. On layout L24, whose rows keep 4 um instead of 2 um from the SRAMs, the same check passes with 908, 13 and 79 cells in the top rows of the three boxes (run S4), so the one-row shift depends on the rows and not on the core's origin alone; its cause inside the check was not found.
