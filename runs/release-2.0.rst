Release 2.0
===========

Release 2.0 of ``epidote_rip`` is commit 1112ab8, layout L40: eight lanes, 21 SRAMs and the rebuilt expander, on the RTL frozen at 7c51b2b and the outline of that freeze. The die-area goal of the limits is that outline since the lock of release 2.0, so ``tb/pending`` is empty.

Changes since S12
-----------------

Layout L40 differs from L39 (run S12) in these flow changes, each tried on a whole trial flow first:

- The routed repair also mends setup at a slow corner with the kit's own cell views, holds outputs with the same 0.1 ns margin as inputs, and times the ``clk`` input budgets 0.25 ns tighter in its four-corner session (record *Setup and hold with the kit's own cell views*).
- Placement spaces the bus repeaters along their wires once the stage flops stand, moves a far scan load of an out flop behind a buffer of its own, and holds the chain wires from later rebuffering (record *Bus repeaters along their wires*).
- Placement gives each SRAM tie cells of up to eight pins within 100 um and holds their nets from repair (record *Area of release 2.0 from synthesis to the repaired layout*).
- The register check has no ``[[retimed]]`` entry (record *The register check without the retimed list*).
- Two own checks join ``make signoff``: ``kit-timing`` and ``check-bus-wires``. The sign-off configuration is split so that the kit's extra DRC rules can run from a configuration of their own.

Run S13
-------

S13 ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of 9dc2a06 with an empty build folder and an empty HOME, from 18:55 on 2026-12-25. Its flow built L40 and every own check passed. The sign-off configuration of that commit no longer set ``extra_rules = false``, and the extra rules are on by default, so sign-off ran them beside its other checks while the separate run of the extra rules on the same layout was going. The machine's memory ran out 32 minutes in and stopped the sign-off run:

.. code-block:: text

   Out of memory: Killed process 12797 (python3) total-vm:16945340kB, anon-rss:12090100kB
   make signoff exit 2 after 32 min

The configuration was split (commit 1112ab8): the shared part is ``signoff/epidote_rip_setup.toml``, which the sign-off configuration includes with the extra rules off, and the configuration of the extra rules with them on. The separate run of the extra rules went on, on S13's GDS, which holds the same layout as S14's.

Run S14
-------

S14 ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of 1112ab8 with an empty build folder and an empty HOME, from 19:34 to 20:15 on 2026-12-25 (40 min: the flow to GDS 8 min, the own checks 13 min and ``signoff run`` 20 min). Its final DEF is byte for byte S13's and trial T8's. Every own check passed: floorplan, domains, clock crossings, TopMetal2 spacing, bus wires, switched cells, the four-state run, equivalence, the scan shift, the clamp simulation with 21 SRAMs unknown at each power-up, and the timing with the kit's cell views. The sign-off run gave:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 715 s
   PASS  ir           3 of 3 items passed, 926 s
   PASS  lvs          12 of 12 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1211 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS epidote_rip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff exit 0 after 40 min

Run R2
------

R2 ran ``signoff run signoff/epidote_rip.toml --release --out <folder of its own>`` in the same checkout after S14, from 20:22 to 20:45 (23 min), exit 0, with the release flag set in its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 422 s
   PASS  ir           3 of 3 items passed, 1088 s
   PASS  lvs          12 of 12 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1396 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epidote_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S12 (L39)
     - S14 (L40)
   * - Setup, worst mode and corner
     - +0.2065 ns
     - +0.1978 ns (``func``, slow)
   * - Hold, worst mode and corner
     - +0.0626 ns
     - +0.0734 ns (fast)
   * - Setup and hold with the kit's views (0.1.4), own check
     - not run (register paths +0.025 and +0.011 ns)
     - +0.075 and +0.011 ns
   * - Worst ``bus_in`` setup, ``standby``, slow
     - +0.274 ns
     - +0.340 ns
   * - Register check
     - 23,044 next states proved, with ``[[retimed]]``
     - 23,036 proved, no ``[[retimed]]``
   * - Cells placed, cell area
     - 148,457, 2.587 mm2
     - 145,338, 2.575 mm2
   * - Tie cells
     - 4,969
     - 649
   * - Power at the peak window
     - 250.4 mW
     - 260.6 mW
   * - Drop ``VDD_AON``, ``VDD_SW``, ``VSS``
     - 0.670%, 0.545%, 0.919%
     - 0.666%, 0.499%, 0.786%
   * - Bus wires over 1,000 um
     - 146, longest 2,023 um
     - none, longest 804 um
   * - Port skew, ``func`` at the slow corner (``clk``, ``reg_clk``)
     - 0.072 ns, 0.005 ns
     - 0.135 ns, 0.005 ns
   * - Worst register pair across the clocks
     - 0.082 ns
     - 0.131 ns
   * - Coverage, lines and branches
     - 99.5%, 99.4%
     - 99.5%, 99.4%
   * - Mutants, all and control
     - 90%, 90%
     - 90%, 90%
   * - ``line_cycles``, ``band_cycles``
     - 64, 3,290
     - 64, 3,290
   * - Wire
     - 9.612 m
     - 9.538 m
   * - Die
     - 6,492,468 um2, goal open
     - 6,492,468 um2, goal met

The kit's extra DRC rules
-------------------------

The extra rules ran once on L40, from S13's GDS of the same layout, with DRC alone: 862 rules and no marker in 70 min (record *The kit's extra DRC rules*).

Hand-off views
--------------

``make views`` in the checkout of S14 wrote every hand-off view of L40 and read each back: GDS, LEF, both netlists, the SPEF of each corner, the SDC of each mode, the UPF, and the Liberty models of each corner for both revisions of the cell views (0.1.3 and 0.1.4). The netlist read-back with the kit's views reads one hold figure below zero, -0.031 ns on ``rst_n`` in ``shift`` at the fast corner, where sign-off's extraction with the same views reads no miss. The integration notes give the chip the hold that ``rst_n`` needs there (*Epidote-RIP integration notes*, Hand-off views). The layout picture and the drop maps in ``doc/figures`` are drawn from L40 and S14.
