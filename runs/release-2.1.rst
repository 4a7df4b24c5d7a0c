Release 2.1
===========

Release 2.1 of ``epidote_rip`` is commit fbe62a3, layout L41: release 2.0's layout L40 with ``CTRL.NEGATIVE`` added by a functional ECO (record *The polarity ECO on the layout of release 2.0*). Its sign-off configuration is ``signoff/epidote_rip_polarity.toml``, which includes the same locked limits as release 2.0's, freezes ports, pins, pin order, outline and placement against L40, and bounds the cells added at 430 and the cells moved at 0. ``tb/pending`` is empty.

Run S15
-------

S15 was a trial: ``signoff run signoff/epidote_rip_polarity.toml`` on the layout of E6 in the working tree, from 00:11 on 2026-12-26, beside the own checks and the hand-off views of the same layout. 26 checks had passed, ``rtl``, ``equiv``, ``frozen``, ``slack``, ``power`` and ``ir`` among them, when the machine's memory ran out 18 minutes in and stopped it during DRC and LVS:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 1101 s
   Out of memory: Killed process 3414 (python3) total-vm:18732980kB, anon-rss:14674704kB

The whole sign-off run needs the machine to itself, as the record of release 2.0 found. The checks it had not reached (``drc``, ``lvs``, ``routing``, ``goals``, ``faults``) then ran alone with ``--only`` on the next layout, L41, and passed but for ``faults``, which a run on another build folder cannot plant, since the faulty variants patch the copy under ``build/polarity``. ``faults`` passed on its own on that folder (2 of 2 items, 126 s).

Run S16
-------

S16 ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of fbe62a3 with an empty build folder and an empty HOME, from 00:38 to 02:11 on 2026-12-26 (93 min), with CI running beside it from 01:26 to 01:52.

Release 2.0 came first. Its flow built L40 again, byte for byte the DEF of S14 (sha256 ``03e29155...``), every own check passed, the timing check now with both revisions of the cell views, and sign-off gave ``SIGNOFF PASS epidote_rip: 29 passed`` with the figures of S14 (setup +0.1978 ns, hold +0.0734 ns).

The ECO followed on that L40: its change stage, sign-off's extraction of the routed change, the repair stage and the GDS, then the synthesis of the patched copy. Its final DEF is byte for byte that of the layout L41 built at 456d12f (sha256 ``0218ac20...``). Every own check passed on L41: the frozen list, floorplan, domains, clock crossings, TopMetal2 spacing, bus wires, switched cells, the four-state run of the patched gate-level bench, equivalence with the patched RTL, the scan shift through every chain with the new lengths, the clamp simulation with a negative frame after each power-up, and the timing with both revisions of the cell views:

.. code-block:: text

   frozen_except: PASS, the 0 removed cells are listed
   check_floorplan: PASS, 0 faults
   GATES PASS after 8192 bitmap beats, at 55616.2 ns
   SCAN PASS 18 chains, 2896 shift cycles, at 116080.0 ns
   CLAMP PASS 3 power-ups, 2 frames (2 negative) and 8642 bitmap beats compared, 143743 switched nets unknown in standby, supply-fault window 12.804 ns, 235 register reads, at 86740.7 ns
   kit_timing: PASS

The ECO's sign-off run gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 679 s
   PASS  rtl          6 of 6 items passed, 767 s
   PASS  lvs          12 of 12 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 1325 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 105 s
   SIGNOFF PASS epidote_rip_polarity: 31 passed; not applicable: rebuilt, levels, record
   make signoff exit 0 after 93 min

.. list-table:: Figures of release 2.1 (S16 on L41) against release 2.0 (S16 on L40)
   :header-rows: 1

   * - Figure
     - L40
     - L41
   * - setup, hold (ns)
     - +0.1978, +0.0734
     - +0.1993, +0.0753
   * - setup, hold with the kit's cell views (ns, ``make kit-timing``)
     - +0.075, +0.011
     - +0.077, +0.009
   * - power at the peak window (mW)
     - 260.6
     - 261.1
   * - drop ``VDD_AON``, ``VDD_SW``, ``VSS``
     - 0.666%, 0.499%, 0.786%
     - 0.667%, 0.504%, 0.786%
   * - port skew, ``clk`` and ``reg_clk`` in ``func``, ``clk`` in ``shift`` (ns)
     - 0.135, 0.005, 0.139
     - 0.136, 0.005, 0.142
   * - worst register pair across the clocks (ns, ``make check-clocks``)
     - 0.131
     - 0.136
   * - placed cells, cell area
     - 145,338, 2.575 mm2
     - 145,675, 2.580 mm2
   * - wire length
     - 9.538 m
     - 9.615 m
   * - coverage, lines and branches
     - 99.5%, 99.4%
     - 99.5% (1,215 of 1,221), 99.4% (503 of 506)
   * - mutants, all and control
     - 90%, 90%
     - 90%, 90%
   * - cells added, removed, resized, moved
     -
     - 337, 0, 0, 0
   * - nets rerouted
     -
     - 790

The worst clock slew of L41 is 131.5 ps against the limit of 150 ps (93.7 ps on L40), at the clock pin of the new ``exp_negative`` register of lane 0. With no leaf near its model that had room, it hangs on the clock net of a span buffer SRAM of lane 2, whose loads lie 730 um from the model, and stands beside them. Seventeen of the 23 new switched registers hang on the clock nets of three SRAMs (the two span buffers of lane 2 and the band table), which the tree built at the same depth as the register leaves and which had room, and stand 650 to 750 um from their models. Sign-off's clock, slack and electrical checks pass on them, but a register beside an SRAM's clock pin is not where the flow would put it, and the flag's data wires run that far.

Hand-off views
--------------

``make views`` in the ECO's patched copy (``make -C build/polarity/src BUILD=... FINAL=8_polarity views``) wrote every view of L41 at 456d12f, whose final DEF is byte for byte that of S16, and read each back. The netlist read-back with both revisions of the cell views, on the views' own SPEF and SDC, reads:

.. code-block:: text

   read_views: shift at fast with cell views 0.1.3: setup slack 7.10 ns, hold slack 0.08 ns
   read_views: shift at fast with cell views 0.1.4: setup slack 7.04 ns, hold slack 0.01 ns
   read_views: func at slow with cell views 0.1.4: setup slack 0.08 ns, hold slack 0.20 ns
   read_views: func at fast with cell views 0.1.4: setup slack 1.92 ns, hold slack 0.01 ns

No mode or corner reads a negative slack with either revision, where L40's views read -0.03 ns of hold in ``shift`` at the fast corner with the kit's views. The LEF equals release 2.0's in outline, pins, shapes and blockages, and differs only in the antenna figures of the pin ``reg_bready``. The SDC of each mode is unchanged, and the UPF lists the new switched cells in ``PD_SW``. In the Liberty models every arc is kept, and 29 arcs at the slow corner move by more than 0.05 ns (*Epidote-RIP integration notes*, Release 2.1).

Run R3
------

R3 ran ``signoff run signoff/epidote_rip_polarity.toml --release`` in the checkout of S16 with the same environment, on the layout and records that S16 left.

It ran from 02:12 to 02:37 on 2026-12-26 and ended with exit 0 after 1,482 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 665 s
   PASS  lvs          12 of 12 items passed, 1311 s
   PASS  drc          3 of 3 items passed, 1359 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 108 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epidote_rip_polarity: 32 passed; not applicable: rebuilt, levels

The release bars left the kit's extra DRC rules out, as for release 2.0 (a release of over 10,000 cells), and checked no density. They were not run on L41. The record check compares with the figures that S16 wrote to ``runs/signoff.csv``, which this commit's successors carry.
