First pass at eight lanes
=========================

Runs L33 to L35, made on 2026-12-25 with ``make gds THREADS=6`` in the working tree's build folder. Each built the whole flow from synthesis to the repaired layout and its GDS. The floorplan at eight lanes and its placement runs F1 and P1 are described in *Epidote-RIP floorplan*.

- **L33**, commit 14a19d2: the first eight-lane netlist with the rebuilt expander (RTL of fbfce23), on the outline that P1 had set from it (3,118.56 x 2,079.00 um). The whole flow took 8.4 minutes.
- **L34**, commit 26b44de: the frozen RTL of e6d37fd, whose expander is 0.027 mm2 smaller, on the frozen outline of 3,113.28 x 2,071.44 um.
- **L35**, commit ae0e9b3: L34 with the routed repair buffering SRAM inputs over their slew limit. Only the repair stage and the GDS were built again.

Outline
-------

The netlist of e6d37fd at 63% gives a core of 3,107.52 x 2,071.44 um. Its floorplan stopped in the grid script:

.. code-block:: text

   Error: stage.tcl, 42 pdn: no VSS strap on TopMetal1 in the strip

The strip is 40.32 um wide and the VSS straps of TopMetal1 are 65.6 um apart, so at some widths no strap lies wholly inside it and its spine has nothing to continue. Widths of 3,110.40, 3,113.28 and 3,116.16 um were tried at the floorplan stage. The first failed in the same way and the other two passed, so the core was set 12 sites wider than 63% gives, at 62.6% as synthesized.

Slew at two SRAM pins
---------------------

Sign-off's partial run on L34 (``--only slack,electrical``) passed slack and failed electrical on two pins:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 273 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_lane[7].u_lane.u_buffer_0.u_macro/A_ADDR[1] 0.6266 ns (at most 0.5952), u_core.g_lane[6].u_lane.u_buffer_0.u_macro/A_ADDR[7] 0.5956 ns (at most 0.5952)
   PASS  slack        63 of 63 items passed, 273 s

Each address pin is driven by an ``sg13g2_o21ai_1`` in its lane about 16 um away. The routed repair's electrical pass left them with a warning that it rates such pins against an aim of 0.357 ns. The routed repair now puts an ``sg13g2_buf_4`` 6 um from the macro edge in front of every SRAM input that is still over its limit after that pass. On L35 it added the two buffers, and the repair's own count of slew violations on sign-off's extraction went from 2 to 0.

Figures
-------

Functional mode, setup at the slow corner and hold at the fast corner, in ns. Global-route figures are the flow's own after its repair. The routed figures are the flow's timer on sign-off's extraction of the routed layout (before) and of the repaired one (after).

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, setup and hold
     - Routed, setup and hold
     - Repaired, setup and hold
     - Router DRC
     - Slew and cap misses after repair
   * - L33
     - +0.252, +0.042
     - +0.236, +0.019
     - +0.236, +0.011
     - 0
     - 1 slew, 0 cap
   * - L34
     - +0.060, +0.040
     - +0.130, +0.011
     - +0.130, +0.011
     - 0
     - 2 slew, 0 cap
   * - L35
     - as L34
     - as L34
     - +0.130, +0.011
     - 0
     - 0

Before its repair, global routing of L34 read -0.464 ns (TNS -1.159 ns). The global-route figure after repair lies 0.07 ns under the routed one, against 0.20 ns in release 1.0. On L34, sign-off's partial run gave setup +0.1305 and hold +0.0104 ns.

The own checks on L34, the repaired layout, all passed: floorplan targets (140,999 cells placed, each lane 67% of its 0.26 mm2, the north rest 65.4% and the south rest 62.1%, 96% of the expander east of the lanes, every bus-stage cell in the middle third), domains, clock crossings, TopMetal2 spacing, the switched-cell list, the four-state run (``GATES PASS after 4096 bitmap beats``), equivalence (``EQUIVALENT``), the scan shift (18 chains of 1,401 or 1,402 flops in the switched domain, 518 and 95 always-on) and the clamp simulation (``CLAMP PASS 3 power-ups, 2 frames and 8641 bitmap beats compared``, with 21 SRAMs unknown at each power-up).

At the slow corner the clock trees reach their registers at a mean of 1.993 ns (always-on ``clk``), 2.074 ns (switched ``clk``) and 2.013 ns (``reg_clk``). ``reg_clk`` now lies between the two ``clk`` means, where in release 1.0 it sat about 0.2 ns after them, and the worst crossing pair at either corner is 0.144 ns apart, against the bound of 0.30 ns.

Not run on these layouts: the whole sign-off, drop and DRC, which the clean run S7 gives.
