Release 3.0
===========

Release 3.0 of ``epidote_rip`` is commit d921e37, layout L43: release 2.1's function in the RTL (frozen at c3a02d2) and 1,740 spare cells in 87 clusters, built by the flow from synthesis up in release 2.0's floorplan (record *Spare cells in the layout of release 3.0*). Its sign-off configuration is ``signoff/epidote_rip.toml`` over the same locked limits, with the two faulty variants of the polarity as faults. ``tb/pending`` is empty.

Sources
-------

The lock was copied again, and its bench and model are now release 2.1's. The four released polarity patches applied to ``rtl/``, ``model/``, ``tb/`` and ``tests/`` without offset or fuzz, and ``diff -r`` of the result against the patched copy that ``make polarity-src`` had written for release 2.1 under ``build/polarity/src`` was empty for ``rtl/``, ``model/`` and ``tb/``. In ``tests/`` only one line of the expander unit bench's notes differed, on what CI ran, which a later commit of release 2.1 had changed in the patch's source. The patched bench and model equal the locked ones, and ``signoff lock`` passed (``LOCK PASS``). That is commit c3a02d2. With the faults moved to ``tests/cases/faults`` as patches on the RTL, ``signoff run ... --only lock,design,bench,faults`` passed, each faulty variant failing the bench (``PASS faults 2 of 2 items passed, 108 s``).

Run S17
-------

S17 ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of d921e37 with an empty build folder and an empty HOME, and ended with exit 0 after 48 minutes on 2026-12-26. Its final DEF is byte for byte that of L43 built in the working tree (sha256 ``256fa558...``).

Every own check passed:

.. code-block:: text

   utilization: 62.7% as synthesized, 63.1% with the spares, 69.4% as placed
   check_floorplan: PASS, 0 faults
   check_domains: PASS
   check_spares: PASS
   check_clocks: PASS
   GATES PASS after 8192 bitmap beats, at 55616.2 ns
   SCAN PASS 18 chains, 2890 shift cycles, at 115840.0 ns
   CLAMP PASS 3 power-ups, 2 frames (2 negative) and 8642 bitmap beats compared, 146124 switched nets unknown in standby, supply-fault window 12.804 ns, 235 register reads, at 86740.7 ns
   kit_timing: PASS

The spare check's twelve bad inputs each failed with their own message, and the domain check's cases passed on the layout and on the spare AND2 used as a clamp and failed on the three bad inputs. Equivalence of the last netlist to the RTL was proved. Timing with both revisions of the cell views, worst of the three modes:

.. list-table::
   :header-rows: 1

   * - Cell views
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - 0.1.3 (sign-off's)
     - +0.265
     - +0.078
   * - 0.1.4 (the kit's)
     - +0.155
     - +0.010

Sign-off gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 235 s
   PASS  slack        63 of 63 items passed, 423 s
   PASS  clocks       24 of 24 items passed, 806 s
   PASS  power        4 of 4 items passed, 853 s
   PASS  rtl          6 of 6 items passed, 857 s
   PASS  ir           3 of 3 items passed, 1046 s
   PASS  lvs          12 of 12 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1399 s
   PASS  faults       2 of 2 items passed, 109 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_line_cycles=64 bench_band_cycles=3290 ... synth_cells=1.2614e+05 ... cell_area_um2=2.6168e+06 wire_length_um=9.7059e+06 power_mw=262.69 period_ns=6.451 setup_slack_ns=0.26632 hold_slack_ns=0.077792 ...
   SIGNOFF PASS epidote_rip: 30 passed; not applicable: frozen, rebuilt, levels, record
   make signoff exit 0 after 48 min

Other figures of the run: 149,391 placed cells and 114,159 logic cells, 23,270 clock pins on the trees in ``func``, 59.5 mW of the 262.7 mW in the clock network, a worst clock slew of 72.4 ps, port skew 0.144 ns (``clk``) and 0.005 ns (``reg_clk``) in ``func`` and 0.150 ns in ``shift``, and a drop of 0.637% on ``VDD_AON``, 0.506% on ``VDD_SW`` and 0.723% on ``VSS``. The clock check's worst register pair across ``clk`` and ``reg_clk`` is 0.075 ns. Coverage is 99.5% of lines and 99.4% of branches, and sign-off's draw of mutants caught 27 of 30 and 18 of 20 in control logic.

Releases 2.0 and 2.1 measured again
-----------------------------------

The records of S14 and S16 give no clock pins or clock power. A clean clone of fbe62a3 with an empty HOME rebuilt L40 (``make gds``, final DEF sha256 ``03e29155...``, S14's) and L41 (``make polarity-gds``, ``0218ac20...``, S16's) byte for byte, and sign-off's ``--only clocks,power`` and the floorplan check ran on each:

.. list-table::
   :header-rows: 1

   * - Figure
     - L40
     - L41
     - L43 (S17)
   * - clock pins on the trees in ``func``
     - 23,072
     - 23,096
     - 23,270
   * - clock power, of the total at the peak window (mW)
     - 56.5 of 260.6
     - 56.6 of 261.1
     - 59.5 of 262.7
   * - utilization as synthesized, as placed
     - 62.6%, 69.0%
     - 62.7%, 70.4%
     - 62.7% (63.1% with the spares), 69.4%

The 174 spare flops are the difference in clock pins between L41 and L43. The clock power rose by 2.9 mW, but the trees of L43 were built anew, so that rise is not the spares' alone.

Hand-off views
--------------

``make views`` wrote every view of L43 in the working tree and read each back, the spare table among them. The netlist read-back now times ``rst_n`` into both reset synchronizers' first stages in ``shift``, and with both revisions it reads at least +0.135 ns at the fast corner (record *Spare cells in the layout of release 3.0*). The LEF keeps release 2.1's outline, its 868 pins with their shapes and layers and its blockages, and the antenna figures of 810 pins differ, since every net was routed anew.

Run R4
------

R4 ran ``signoff run signoff/epidote_rip.toml --release`` in the checkout of S17 with the same environment, on the layout and records that S17 left.

It ran on 2026-12-26 beside CI and ended with exit 0 after 1,820 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  slack        63 of 63 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  ir           3 of 3 items passed, 1278 s
   PASS  faults       2 of 2 items passed, 117 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epidote_rip: 31 passed; not applicable: frozen, rebuilt, levels

CI passed from a clean clone of d921e37 in the same window, in 28.9 minutes (record *CI run from a clean checkout*).
