Release 3.2
===========

Release 3.2 of ``epidote_rip`` mends three faults of release 3.1 at its ports (*Epidote-RIP design review*, DR-37 to DR-39) and two of its checks (DR-40, DR-41), in a new layout, L50, of the mended RTL. ``tb/pending`` is empty, and the lock was copied again at the start, unchanged.

Sources
-------

The band lateness patches of release 3.1 were applied to ``rtl/`` and ``tests/`` (commit 17b3dce), and the bench and model patches moved to ``tests/bench``, which ``make bench-src`` applies to copies of the released ``tb/`` and ``model/`` under ``build/bench``. On that tree, release 3.1's function, sign-off's bench passed its 16 items and the four faults each failed it. The mends are commit 00aaaf9, and the benches' tests of them 9caaaad and ec6d724. The three new faulty variants in ``tests/cases/faults`` put release 3.1's behaviour back into the mended RTL.

Function
--------

``signoff run signoff/epidote_rip.toml --only design,bench,faults,coverage,mutants`` on 9caaaad (run F1):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       7 of 7 items passed

Coverage is 99.5% of lines (1,260 of 1,266) and 99.4% of branches (522 of 525). The mutants caught 27 of 30 and 18 of 20 in control logic. Of the five survivors, none lies on a changed line: ``scan_en`` stuck at 1 at the core clock gate, a term of the expander writer's ``room_one``, bit 3 of the intake's band-table address stuck at 0, a lane's ``swap`` stuck at 0 in the logic of ``exp_frame_last``, and a lane merge's ``out_valid`` without reset. Each fault was caught: the channel dropped by ``+test=workload`` (``reg_wready while write data is held``), the abort after an abort by ``+test=frames`` (``second frame dropped after the clear: IRQ_STATUS 0x00000000, expected 0x08``), the rendering gap by ``+test=light`` (``STATUS reads 0x00000054 7 clk edges after the frame's last object beat``), and the four earlier faults as before. The bench's runs took 37 to 41 s together, against sign-off's advice of 40 s, 31.6 s before the new tests.

The new tests were also run in the simulator at ``LANES`` 8 and 4, seeds 1 to 4, on release 3.1's RTL, where each failed (239 and 210, 9 and 9, 4 and 4 failures at eight and four lanes), and on release 3.2's, where each passed. Release 3.1's ``STATUS`` bit 5 rose 8 to 10 ``clk`` cycles after a frame's last object beat, and the gap of about three cycles before the frame's first line that was reported for a one-record frame was not seen at any of four clock offsets. The two record overflows and two span overflows in a row pass on release 3.1 too.

The unit benches of the intake (four seeds over both lane counts, 70 frames and 13 aborts each), the lane (eight configurations and lint), the always-on register file (3,789 checks) and the expander (24 runs) passed, and each of their ten new bad inputs failed as its target expects, as did the eight earlier bad inputs of the expander. The always-on bench's lint step still stops on release 2.0's four expander warnings.

Figures of the documents
------------------------

The figures that *Epidote-RIP interface* gained for this release were measured with scratch simulations of the block on the RTL of 00aaaf9 (the simulator with the kit's cell and SRAM models, seed 1), and the rest derived from the RTL:

- Write channels: an address taken alone at ``reg_clk`` edge 35 and its data at 41 made the write accepted at 41 and answered at 43; held data was written as held; a read beside a held channel returned the old value.
- Latency from a port beat at ``clk`` edge ``k`` to the register port: ``DROPPED_BEATS``, ``RECORD_COUNT``, ``STATUS`` bit 5 and the three events at the first ``reg_clk`` edge from ``k + 2``, ``FRAME_COUNT`` and ``BAND_LATE`` from ``k + 1`` (for example an abort at 2254 set ``FRAME_ABORT`` at 2257).
- Build time: the lanes never ran more than four records apart. With 192 records one line high in one band at eight lanes, the band's first beat came 3,467 cycles after the last record when the records came line by line and 1,268 when the lines came in turn, against 1,118 for the slowest lane's own sum and 3,554 for the sum of each record's largest lane cost. A two-band frame paused 1,338 cycles between its bands at eight lanes, and 682 at four. The lanes start 24 cycles after a frame's last object beat, and a one-band frame's first beat comes 39 to 101 cycles plus the build after it. No idle cycle came between two bands when every lane took the next band's marker 16 cycles before the last beat of the band ahead; 15 gave one idle cycle.
- Cutouts: across a band, 27 at eight lanes and 18 at four keep the stream going and 28 and 19 pause it. Cutouts one line high fit up to 7 a line when sent line after line, and up to 12 (eight lanes) and 10 (four lanes) when the lines come in turn.
- The readout finished every line at the edge that took its beat 58 (192 lines), and ran at most 5 and 6 beats ahead of the last beat taken with ``pix_tready`` at 70% and 30%. A drain request that reached the core by beat 59 of a band's last line kept ``BAND_LATE`` clear, and one at beat 60 to 63 set it; one first sampled at beats 59 to 63 let the next line out, and at 55 to 58 held it back.
- One more object beat was taken at the ``clk`` edge after the ``reg_clk`` edge that cleared ``ENABLE``, and after the one that raised the drain request.
- Power sequencing: a 0 of ``pwr_rail_good`` sampled at the edge at which ``pwr_rail_on`` fell did not count; ``POWER`` at 0 won over the rail's good in RAIL_UP, ``POWER`` at 1 won over idle in DRAIN, a fall of ``pwr_rail_good`` at DOWN's last edge set ``SUPPLY_FAULT``, and a drain with the core held in reset by ``rst_n`` lasted until ``rst_n`` rose.

The kit's cell views at the slow corner on release 3.1
-------------------------------------------------------

Release 3.1's check with the kit's cell views judged hold only at the fast corners. Run B32 built L43 and L47 again from a clean clone of f09d2d1 (final DEFs ``256fa558...`` and ``2e96b530...``, byte for byte those of S19) and timed L47 with the table's script of that commit, whose slack file holds every corner:

.. code-block:: text

   func slow_kit setup 0.1549 hold 0.2218
   func fast_kit setup 1.9572 hold 0.0104
   standby slow_kit setup 0.5316 hold 0.3530
   shift slow_kit setup 5.0448 hold 0.2219

Hold at ``slow_kit`` had +0.222 ns, so release 3.1 met it.

Layouts L48 to L50
------------------

Each ran ``make gds THREADS=8`` in the working tree, from synthesis (L48) or from the routed repair (L49, L50), and was judged with ``signoff run --only slack,electrical,routing,antenna`` and ``make kit-timing``. Synthesis gave 126,464 cells, 23,103 of them registers. L48's route had 0 violations and 0 antennas left, and sign-off's slack passed (setup +0.178 ns, hold +0.013 ns), but the own check with the kit's cell views failed:

.. code-block:: text

   kit_timing: FAIL, func hold -0.024 ns at fast_kit, shift hold -0.024 ns at fast_kit

The path is a scan path, ``u_core.u_intake.stage1_beat1[42]`` into ``stage1_beat1[41]/SCD``, with the capture clock 0.34 ns later than the launch clock at the fast corner. The routed repair had estimated it above its margin of 0.01 ns. With a margin of 0.05 ns (L49) every end of the design held 0.05 ns or more at ``fast_kit`` but four ends of the same registers, the worst ``stage1_beat1[38]/SCD`` at -0.008 ns, 0.058 ns below the repair's estimate. Those registers sit on the intake's clock branch, which arrives late at the fast corner (record *Timing with the kit's cell views*), and the route of the repair's hold cells beside them moves that branch's leaf wires. L50 gives the clock pins of the intake's 146 stage-1 registers 0.1 ns more hold uncertainty in the repair (commit d1bbfb1):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - L48
     - L49
     - L50
   * - setup slow, slow_kit (``func``)
     - +0.178, +0.081
     - +0.178, +0.081
     - +0.178, +0.081
   * - hold slow, fast (``func``)
     - +0.217, +0.013
     - +0.298, +0.030
     - +0.355, +0.083
   * - hold slow_kit, fast_kit (``func``)
     - +0.157, -0.024
     - +0.236, -0.008
     - +0.281, +0.050
   * - hold fast, fast_kit (``standby``)
     - +0.048, +0.000
     - +0.118, +0.074
     - +0.118, +0.074

On L50 the shift repair inserted 560 hold buffers for 717 ends under its margin, and the functional repair 20 in three rounds. Sign-off's slack, electrical, routing, antenna and DRC checks passed on L50 (setup +0.179 ns, hold +0.083 ns, wire length 9.655 m), and so did these own checks: floorplan, domains and their cases, clock crossings, TopMetal2, bus wires, spares and their cases, switched cells, equivalence and the scan shift.

Run S20
-------

S20 ran ``make signoff RECORD=--record THREADS=6`` in a clean clone of 63b1741 with an empty build folder and an empty HOME, and ended with exit 0 after 87 minutes on 2026-12-27, with CI beside it from its 11th to its 51st minute. Every stage's DEF, from the floorplan to the final one (``6c69db3b...``), is byte for byte that of the working tree's L50. Every own check passed:

.. code-block:: text

   utilization: 62.7% as synthesized, 63.1% with the spares, 69.4% as placed
   check_floorplan: PASS, 0 faults
   check_domains: PASS
   spares: registers 23103, farthest 259.0 um from a spare flop of its domain and clock (u_aon.u_core_reset_sync.stage_first$_DFF_P_ to spare_aon3_dff1), limit 300 um
   check_spares: PASS
   check-spares-cases: 12 bad inputs failed as expected, the final layout passed
   check_clocks: PASS
   GATES PASS after 8192 bitmap beats, at 55900.1 ns
   SCAN PASS 18 chains, 2894 shift cycles, at 116000.0 ns
   CLAMP PASS 3 power-ups, 2 frames (2 negative) and 8641 bitmap beats compared, 146168 switched nets unknown in standby, supply-fault window 12.804 ns, 245 register reads, at 86740.7 ns
   CLAMP PASS the run failed on an unknown BAND_LATE without the mask
   kit_timing: PASS
   kit_timing: FAIL, func hold -0.012 ns at slow_kit

The last line is the kit timing table's bad input, which must fail. The clamp probes found ``BAND_LATE``'s mask as pin B1 of an ``a22oi`` beside the band wait's clamp, and the run without it failed only in the supply fault, on an unknown ``BAND_LATE``. The whole sign-off run gave ``SIGNOFF PASS epidote_rip: 30 passed; not applicable: frozen, rebuilt, levels, record``, with the seven faults each caught. Its figures are in ``runs/signoff.csv`` and the README's table: setup +0.179 ns and hold +0.083 ns, 250.5 mW at the peak window with 49.4 mW in the clock network, drops of 0.491%, 0.473% and 0.402% on ``VDD_AON``, ``VDD_SW`` and ``VSS``, port skew 0.203 ns, 23,314 clock pins, a worst clock slew of 80.4 ps, and 40.3 s for the bench's runs. The own timing check with both revisions of the cell views gave, in ``func``:

.. code-block:: text

   func slow setup 0.1782 hold 0.3554
   func fast setup 2.0644 hold 0.0834
   func slow_kit setup 0.0810 hold 0.2808
   func fast_kit setup 1.8789 hold 0.0496

Hand-off views
--------------

``make views`` wrote the views of L50 in the working tree (GDS, LEF, Liberty of each corner for cell views 0.1.3 and 0.1.4, netlists, SPEF of each corner, SDC of each mode, UPF, spare table), each corner's timing model from a session that loads that corner alone, and every one read back. The read-back times ``rst_n`` into the first stages of the two reset synchronizers in ``shift`` at the fast corner at +0.269 and +0.398 ns (0.1.3) and +0.198 and +0.325 ns (0.1.4). The GDS reads as 3,122.88 by 2,079.0 um with 20 supply pin shapes on TopMetal2. The DEF's die area, pin section and SRAM places are L43's. The views were not compared arc by arc with release 3.1's, which this machine no longer holds.

Run R7
------

R7 ran ``signoff run signoff/epidote_rip.toml --release`` in the checkout of S20, alone, with an empty HOME, and gave ``SIGNOFF PASS epidote_rip: 31 passed; not applicable: frozen, rebuilt, levels``, the lock, the goals, the seven faults and the record among them, exit 0 in 2,478 s (41 minutes), with the figures of S20.

CI
--

``bash .ci/run`` from a clean clone of bd04425 with an empty HOME passed in 40.1 minutes beside S20 and built L50 byte for byte (record *CI run from a clean checkout*, Release 3.2).

The stricter antenna deck
-------------------------

The stricter copy of the kit's antenna deck that sign-off's notes give, which counts a driver joined only by a higher metal as no protection, ran on S20's GDS of L50 under a time-out of 50 minutes. It evaluated every layer's ratio, from Metal1 to TopMetal2, in 47 minutes, and was stopped by the time-out while it combined them, so its report holds nothing and gives no result. Sign-off's antenna check passed on L50.
