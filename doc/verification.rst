Epidote-RIP verification
========================

Equivalence
-----------

The equivalence checker proves the netlist of the last layout stage equal to the RTL, and CI runs it after the flow (``make equiv``). The same check runs on the synthesized netlist with ``make equiv-synth``. The reference is written from the RTL by synthesis as one flat module of word-level cells, with nothing optimised. The SRAMs are compared at their pins, and the kit cells that the RTL instantiates (clamps, reset bypass muxes, clock gates) are read by their library function.

What a pass claims:

- Every power-up of the netlist behaves as some power-up of the RTL, from the first cycle on. Registers need not pair one to one, so merged, copied and moved registers are allowed.
- An unknown value in the RTL (a default arm, for example) gives the netlist no freedom. The netlist has to agree whatever the unknown holds.
- ``scan_en`` is held at 0, so capture and functional use are covered and shifting is not. ``test_mode`` stays free, so the reset bypass muxes and the sequencer's test overrides are proved too.
- ``scan_out`` is taken off the reference and off a copy of the netlist. The RTL ties it low, and the layout drives it from the chains.
- Both clocks are listed. With two clocks the checker's rule against pulses on clocks and clears has to be off, so glitches and the crossings between ``clk`` and ``reg_clk`` are left to timing and to the crossing check of sign-off.

We tried holding ``test_mode`` at 0 as well, because in test mode the resets reach the flops' clears straight from the ports and the sequencer's outputs are forced. It made no difference. Both netlists were proved with and without it, in the same time, so we keep the stronger claim.

The check needs these from the flow:

- Synthesis keeps every register's polarity and writes its inner stages into ``synth/stages`` beside the netlist. The stages are passed to the checker as hints.
- The netlist of a layout stage is written from that stage's database after the scan chains are stitched. A netlist of the floorplan stage has scan flops with open scan pins and is not checked.
- Only a verdict of equivalence passes. "No answer" fails like a difference, because a real fault can end that way. The search is limited to 1,800 s.

Results at ``LANES`` = 4:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Verdict
     - Wall time
   * - synthesized
     - 141,333
     - equivalent
     - 24 s, 2.3 GB
   * - placed, scan stitched
     - 161,644
     - equivalent
     - 46 s, 2.2 GB
   * - routed and repaired (run L23)
     - 366,761, of them 151,382 fill cells
     - equivalent
     - not measured
   * - routed and repaired (run L24)
     - 361,667, of them 143,019 fill cells
     - equivalent
     - not measured

An earlier synthesis at ``LANES`` = 8 (204,215 cells) was proved in 2 min 39 s.

We checked that the check fails on faults:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Fault
     - Verdict
   * - synthesized, ``LANES`` = 8
     - one ``sg13g2_nand2_1`` in the intake changed to ``sg13g2_nor2_1``
     - not equivalent after 2 min 42 s, with the changed gate named first among the suspects
   * - placed
     - one ``sg13g2_nand2_1`` in the dispatcher changed to ``sg13g2_nor2_1``
     - no answer after 2 min 12 s, so the check fails
   * - placed
     - the same, with both resets named for the checker
     - no answer at the 1,800 s limit
   * - placed
     - netlist built before later RTL edits
     - not equivalent, with lane 0's span buffer address named

Naming the resets weakens the claim and, on the fault above, only used up the time limit, so the job names none.

Gate-level simulation
---------------------

A short four-state simulation checks that no control output of the top is unknown after each reset, and that the core's first outputs after a power-up are known. ``make gatesim`` runs it on the netlist of the last layout stage, ``make gatesim-synth`` on the synthesized netlist and ``make gatesim-rtl`` on the RTL. The testbench is ``tests/gates/rip_gates_tb.sv``. The netlist runs with the kit's cell and SRAM models and without specify blocks, so every flop starts unknown and every SRAM word is unknown until written.

The testbench runs these steps:

#. Both resets are asserted from time 0 and held for 16 ``clk`` cycles after they take effect.
#. ``ID`` is read for ``LANES``. ``FRAME_BANDS`` is set to 1 (two bands) and ``CTRL`` to ``POWER`` and ``ENABLE``. ``pwr_rail_good`` follows ``pwr_rail_on`` after 6 ``reg_clk`` cycles.
#. Once the power state is RUN, one frame of four records is sent, all starting in band 1. Band 0 gets no record, so its band table entry is never written and the SRAM still holds unknown data there after power-up (DR-7).
#. ``rst_n`` is pulsed alone for 8 ``clk`` cycles, then ``reg_rst_n`` alone for 4 ``reg_clk`` cycles, which sends the sequencer to OFF.
#. The block is powered up a second time.

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - ``obj_tready``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, ``bus_out_valid``, ``reg_awready``, ``reg_wready``, ``reg_bvalid``, ``reg_arready``, ``reg_rvalid``, ``reg_irq`` and ``pwr_rail_on`` are 0 or 1
     - at every falling ``clk`` edge from the second rising ``reg_clk`` edge after the first reset on
   * - ``STATUS``, ``OVERFLOW_LINE``, ``DROPPED_BEATS``, ``FRAME_COUNT`` and ``RECORD_COUNT`` read without unknown bits
     - after each power-up, after the frame and after ``rst_n`` alone
   * - every bitmap beat is known and equal to the expected bitmap, with ``pix_tuser`` on the first beat and ``pix_tlast`` on every 64th
     - the whole frame, blank band 0 included
   * - ``FRAME_COUNT`` reads 1 and ``DROPPED_BEATS`` reads 0
     - after the frame

The records cover a dark span with a clear cut, a single pixel at the left edge, and a span that ends at pixel 8,192 on lines that run past the frame. The expected bitmap is computed in the testbench from these rectangles.

Results at ``LANES`` = 4:

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Wall time
   * - RTL
     - pass, 2,048 beats
     - 1 s
   * - synthesized netlist
     - pass, 2,048 beats
     - 1 s
   * - placed netlist, scan stitched
     - pass, 2,048 beats
     - 1.8 s, 0.55 GB
   * - routed netlist of run L22
     - pass, 2,048 beats
     - not measured
   * - routed and repaired netlist of run L23
     - pass, 2,048 beats
     - not measured
   * - routed and repaired netlist of run L24
     - pass, 2,048 beats
     - not measured

The test fails on bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Result
   * - synthesized netlist
     - reset pin of the ``reg_irq`` flop left open
     - ``reg_irq`` unknown during the first reset
   * - synthesized netlist
     - reset pin of the expander's ``pix_tvalid`` flop left open
     - ``pix_tvalid`` unknown once the frame starts
   * - placed netlist
     - reset pin of the sequencer's ``iso_n`` flop left open
     - ``obj_tready`` and ``STATUS`` unknown at the first power-up
   * - RTL copy
     - the dispatcher takes every band as listed, ignoring its band-valid flag
     - none of the 2,048 beats arrives and ``FRAME_COUNT`` stays 0

Limits of this test:

- The switched domain is not forced unknown while its rail is off, so the second power-up starts from the state that the core held. The first power-up starts from unknown everywhere.
- Cells have no delays, so the test says nothing about glitches or timing.
- A flop that lacks its reset is seen only while its input is still unknown. One whose input is known during the reset becomes known at the next clock edge and passes.

Scan shift simulation
---------------------

``make scan-shift`` writes the routed netlist without supply pins and traces every chain from ``scan_in`` through each flop's scan input to ``scan_out``. The trace passes through buffers, delay cells, inverters and the clamps, and fails on a cut link, a fork, a loop, a chain that ends on the wrong port, a flop in no chain or in two, a chain that mixes clocks or domains (read from the flops' supply in the layout), and a scan enable pin not fed from ``scan_en``. The testbench then holds ``test_mode`` and ``scan_en`` at 1, runs both clocks at the shift period of 40 ns with aligned edges, and shifts a different 15-bit pseudo-random sequence into each chain, 64 bits longer than the longest chain. Every chain's output must equal its input delayed by the traced length. ``pwr_rail_on`` and every reset-pin net of every flop must not change while shifting (DR-3).

Results on the routed layout of run L22, and the same on the repaired layouts of runs L23 and L24:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Result
   * - 0 to 15, switched, ``clk``
     - 1,865 or 1,866 each
     - 1,930 bits compared in each, none wrong
   * - 16, always-on, ``clk``
     - 518
     - 1,930 bits, none wrong
   * - 17, always-on, ``reg_clk``
     - 95
     - 1,930 bits, none wrong

The check fails on bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - chain 5 cut at its 800th flop
     - trace fails, 1,066 flops in no chain
   * - one flop of chain 16 clocked from ``reg_clk``
     - trace fails, chain 16 mixes clocks
   * - the core reset synchronizer's bypass select tied to 0
     - simulation fails, reset pins fall while shifting and 12 chains mismatch

Only shifting is simulated, without delays. Capture and the shift timing are left to timing analysis in mode ``shift``.

Clamp simulation
----------------

``make clamp-sim`` takes the list of switched cells from the routed layout and first checks that a switched net reaches the always-on domain only at a single clamp input. The testbench starts the design, powers the switched domain up and renders part of a frame. It then clears ``CTRL.POWER`` and lets the sequencer drain and clamp to OFF, forces every output net of the switched cells unknown, and confirms that all of them and every clamp input are unknown. For 400 ``reg_clk`` cycles every output port and every always-on register must stay known, the clamped outputs and ``pwr_rail_on`` must read 0, the neighbour bus must still pass its words two cycles late, and the register port must answer reads of ``ID``, ``CTRL``, ``STATUS`` and the core's status registers and a write and read-back of ``IRQ_ENABLE``.

On the routed layout of run L22 it passed with 208,449 switched nets unknown and 208 clamp inputs unknown, with 218 register reads, on the repaired layout of run L23 with 213,414 switched nets unknown, and on that of run L24 with 216,118. It was seen to fail with the ``pix_tvalid`` clamp's enable tied to 1 (``pix_tvalid`` unknown in standby), with a flop that feeds a clamp left off the switched list (five switched nets reach an always-on cell outside a clamp), and with a switched tie cell left unforced (211,083 of 211,084 forced nets unknown).

Only the commanded power-down into OFF is covered. The DOWN state, the supply-fault path and the power-up after standby are not run with the switched domain unknown. A flop left off the list is not found by the simulation, since its unknown clock and reset make it unknown anyway, but the count of forced nets finds any cell without switched inputs, such as a tie cell.

Coverage and mutants
--------------------

Sign-off measures coverage over the twelve bench runs and draws its mutants from the RTL as synthesis reads it. In run S3 the runs reached 99.4% of the lines (1,018 of 1,024) and 99.3% of the branches (442 of 445), and caught 28 of 30 mutants over all modules and 18 of 20 in control logic. The lines not reached are listed in sign-off's ``coverage/uncovered.txt``; they are in the dispatcher's and the sequencer's rarely taken arms.

The draw once failed before any mutant was on, because a variable part-select write in the lane (``build_count[7 * count_line +: 7]``) is written back by synthesis as a slice that starts at a negative index, which the simulator places wrongly. The RTL now writes the four slices through fixed offsets. The survivors of earlier draws each gave the bench a case: a held last beat of a frame, an overflow in each lane alone, a frame of all 256 bands after an aborted one, records in bands with each bit of the band number set, a 16-band frame of 400 one-line records, and a test-mode section at the end of the register run. The four survivors of S3, and why no short test reaches them, are in the record of that run.
