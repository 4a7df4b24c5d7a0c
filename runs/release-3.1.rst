Release 3.1
===========

Release 3.1 of ``epidote_rip`` is commit f09d2d1, layout L47: ``BAND_LATE`` (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5) and ``ID`` version 3, made as a change of the metal and via masks of release 3.0's layout L43 from its spare cells (record *Band lateness ECO on release 3.0's layout*). Its sign-off configuration is ``signoff/epidote_rip_band_late.toml`` over the same locked limits, with a ``[frozen]`` table against L43, targets of its own and the two faulty variants of the change as faults. ``tb/pending`` is empty.

Sources
-------

The lock was copied again at the start and had not changed (``LOCK PASS``). A clean clone of 7d79189, release 3.0's last commit, built L43 byte for byte with ``make gds`` (run B31, final DEF sha256 ``256fa558...``), and so did every later build of release 3.0's stages in this work. The committed ``rtl/``, ``model/``, ``tb/`` and ``tests/`` are release 3.0's, and the change stands in ``eco/band_late/`` as patches on them (RTL, model, bench, tests) and on the patched RTL (the two faults).

Run S19
-------

S19 ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of f09d2d1 with an empty build folder and an empty HOME, and ended with exit 0 after 96 minutes on 2026-12-26. It built L43 (sha256 ``256fa558...``), passed its own checks and gave ``SIGNOFF PASS epidote_rip: 30 passed; not applicable: frozen, rebuilt, levels, record``, with release 3.0's figures of S17. It then built the patched copy, its synthesis and the ECO to GDS. The ECO's final DEF is byte for byte that of L47 built in the clean clone of c0ef637 (sha256 ``2e96b530...``). Every own check of the ECO layout passed:

.. code-block:: text

   nets changed: 60 (26 new), nets removed: 0
   masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   spares: registers within 300 um of an unused spare flop of their domain and clock, 22922 of 23063, reported only
   check_spares: PASS
   band-late-spare-cases: 3 bad inputs failed as expected, the ECO's layout passed
   utilization: 62.6% as synthesized, 63.0% with the spares, 71.0% as placed
   check_floorplan: PASS, 0 faults
   check_domains: PASS
   check_clocks: PASS
   GATES PASS after 8192 bitmap beats, at 55900.1 ns
   SCAN PASS 18 chains, 2890 shift cycles, at 115840.0 ns
   CLAMP PASS 3 power-ups, 2 frames (2 negative) and 8641 bitmap beats compared, 146134 switched nets unknown in standby, supply-fault window 12.804 ns, 245 register reads, at 86740.7 ns
   CLAMP PASS the run failed on an unknown BAND_LATE without the mask
   kit_timing: PASS

The domain check took the band wait's clamp of the netlist as standing for ``spare_aon4_and2``, and failed on release 3.0's layout against the patched netlist. Equivalence of the ECO netlist to the patched RTL's synthesis was proved. The floorplan check reads the final layout here, where release 3.0's reads the placement stage, so its placed utilization (71.0%) counts the clock trees and repairs; the cells are L43's.

The ECO's whole sign-off then gave ``SIGNOFF PASS epidote_rip_band_late: 31 passed; not applicable: rebuilt, levels, record``. Its frozen check found 0 changes of base layers, clock tree, ports, pins, pin order, outline, TopVia1, TopMetal1, TopVia2 and TopMetal2, and its goals:

.. code-block:: text

   cells_added | 0 (at most 0)
   cells_removed | 0 (at most 0)
   cells_resized | 0 (at most 0)
   cells_moved | 0 (at most 0)
   nets_rerouted | 60 (at most 60)

Equivalence and the register check proved 23,064 of 23,064 next states against the patched RTL's synthesis and against the patched RTL, with no entry for the spares. Both faulty variants failed the bench (the gap between frames in the workload run, the back-pressure variant in the power run). Coverage of the patched RTL is 99.5% of lines (1,225 of 1,231) and 99.4% of branches (508 of 511), every added line reached. Sign-off's draw of mutants caught 27 of 30 and 18 of 20 in control logic. Three of them fall on lines of the change, and all three were caught: #100, ``!drain_req`` inverted in ``band_wait_now`` (registers run), #11, ``iso_n`` stuck at 0 at the band wait's clamp module (edges run), and #18, bit 1 of the widened ``irq_status & irq_enable`` into ``reg_irq`` (registers run). The five survivors are those of release 3.0's draw, in released logic.

.. list-table:: L47 beside L43
   :header-rows: 1

   * - Figure
     - L43, 3.0 (S17)
     - L47, 3.1 (S19)
   * - setup, hold (sign-off, ns)
     - +0.266, +0.078
     - +0.266, +0.078
   * - setup, hold with cell views 0.1.3 and 0.1.4 (own check, ns)
     - +0.265, +0.078; +0.155, +0.010
     - +0.265, +0.078; +0.155, +0.010
   * - worst slack of the change's paths, setup and hold (ns)
     - -
     - +1.624 and +0.245 (0.1.3), +1.437 and +0.199 (0.1.4)
   * - port skew ``clk``, ``reg_clk`` in ``func``, ``clk`` in ``shift`` (ns)
     - 0.144, 0.005, 0.150
     - 0.144, 0.005, 0.150
   * - worst register pair across the clocks (ns)
     - 0.075
     - 0.076; the change's own pair, ``spare_sw40_dff1`` to ``IRQ_STATUS[5]``, 0.021
   * - clock pins, clock power, power at the peak window
     - 23,270, 59.5 mW, 262.7 mW
     - 23,270, 59.5 mW, 262.7 mW
   * - drop ``VDD_AON``, ``VDD_SW``, ``VSS``
     - 0.637%, 0.506%, 0.723%
     - 0.637%, 0.506%, 0.723%
   * - wire length
     - 9.706 m
     - 9.710 m
   * - line_cycles, band_cycles
     - 64, 3290
     - 64, 3290
   * - bench time in sign-off's simulator
     - 22.4 s
     - 30.2 s of 40 s

The change's paths are timed by ``make band-late-paths`` at each register input that it drives; the worst setup is ``read_in_frame``'s (``spare_sw40_dff0``), a ``clk`` path, and the worst hold that of the delayed wait (``spare_sw40_dff1``) with the cell views 0.1.3 and of ``reg_rdata[8]`` with 0.1.4.

Hand-off views
--------------

The views of L47 were written by ``make band-late-views`` in a clean clone (c0ef637 with the views rule of 8bec690, whose layout is byte for byte L47) and every one read back. The LEF, the UPF and the SDC of each mode are line for line release 3.0's. The timing models keep every arc, and those of the register port's inputs move, ``reg_arvalid``'s setup by 1.48 ns at the slow corner (*Epidote-RIP integration notes*, Release 3.1). The read-back times ``rst_n`` into both reset synchronizers' first stages in ``shift`` at +0.210 ns (0.1.3) and +0.135 ns (0.1.4) at the fast corner, as on L43. The spare table marks the 30 used spares (``doc/spares_band_late.csv``).

Runs R5 and R6
--------------

R5 ran ``signoff run signoff/epidote_rip_band_late.toml --release`` in the checkout of S19 beside CI. Its first 21 checks passed, the lock, the frozen check and the mutants among them, and after 21 minutes the machine ran out of memory and killed it (exit 137), during the power and drop analysis. R6 ran the same alone and gave ``SIGNOFF PASS epidote_rip_band_late: 32 passed; not applicable: rebuilt, levels``, the lock, the frozen check, the faults and the record among them, exit 0 in 1,568 s (26 minutes), with the figures of S19.

CI
--

``bash .ci/run`` from a clean clone of 8bec690 with an empty HOME passed in 29.9 minutes beside R5, and built L43 and L47 byte for byte (record *CI run from a clean checkout*, Release 3.1).
