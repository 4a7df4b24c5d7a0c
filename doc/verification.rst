Epidote-RIP verification
========================

Expander unit testbench
-----------------------

The locked testbench runs the whole block. The rebuilt expander also has a testbench of its own in ``tests/unit/expander``, written from the specification and the interface and checking only the expander's ports, which CI runs in the simulator at ``LANES`` = 8 and 4 over four seeds (``make -C tests/unit/expander``). Every accepted beat is compared with the reference model's bitmap of its line, and every line with ``pix_tready`` high throughout must take 64 cycles. Its cases are the lines that bound the line store: 64 one-pixel spans in the first, a middle and the last beat, two edges in each of the 64 words, words of 17, 18, 19 and 20 edges, dense beats back to back across two lines, dense lines after sparse ones and the reverse, the release orders of the specification's worst case, spans that end at 8,192 or on a word boundary, and each of these behind long stalls of ``pix_tready``. Further phases hold one lane back 2 to 20 cycles at a band change, sweep the arrival of each lane in turn around the end of the band before, request a drain after every beat and between lines, and follow a line whose 128 slots fill its last seven words with lines of 64 spans. Its README lists the checks and the phases. ``make bad-drain`` shows the drain checks failing on an expander that sees the request 7 cycles late, and ``make bad-drain-late`` on one that sees it a cycle late and so lets the next line go on a request at beat 58. One more line may start only for a request in beats 59 to 63.

The power-up case is four-state. Every slot of the line store and every flop without a reset start unknown, and the first lines after power-up hold few edges, so the read windows take in slots never written since power-up. The testbench checks that the whole store is unknown when the first reset ends and that such windows were read. After the reset no unknown bit may reach ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, the status or the lane ports, and every beat must match the model. The present RTL passes at both lane counts over the four seeds. The same phase also runs alone for eight more seeds with the expander two-state from random values, which covers what a four-state run takes optimistically. ``make bad-unknown`` changes the decoder so that an unused offset is shifted rather than masked by AND. The toggles are the same for every known value, and the four-state run fails on its first beat. The earlier two-state bench could not see this, and its power-up lines filled the store before the first read.

``make -C tests/unit/expander bad`` copies the RTL with the store's window one slot short (18 slots) and passes only if the testbench then fails. On the RTL of fbfce23 it failed with 21,061 mismatches, all on bits 126 and 127 of dense words, and it fails in the four-state run too. CI runs it with the other three bad inputs.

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

At ``LANES`` = 8 the repaired layout L34 of release 2.0 (330,633 cells with fill) was proved equivalent to the RTL of e6d37fd by ``make equiv``. An earlier synthesis at ``LANES`` = 8 with the bitmap expander (204,215 cells) was proved in 2 min 39 s.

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

``make clamp-sim`` takes the list of switched cells from the last layout stage and first checks that a switched net reaches the always-on domain only at a single clamp input. The testbench ``tests/scan/clamp_sim_tb.sv`` then takes the netlist through three power-ups, a commanded power-down with standby, and a supply fault. While ``pwr_rail_good`` is low, every output net of a switched cell is forced unknown, and the testbench confirms that all of them and every clamp input are unknown. When ``pwr_rail_good`` rises, every switched flop, latch and SRAM word is set unknown and the forces are then released. The order matters, because a released net takes back the value that its driver last held. The flops and latches are set unknown through their notifiers, the SRAM words by writing the model's arrays.

The testbench runs these steps, with ``FRAME_BANDS`` at 1 and every interrupt enabled:

#. Both resets, then a power-up from the unknown start.
#. A frame of clear cutouts in a dark pour, with a second frame queued behind it. At beat 20 of line 3 ``pix_tready`` is held low, ``CTRL.POWER`` is cleared and ``pix_tready`` stays low for 100 ``reg_clk`` cycles. The drain must end the line, and the DMA is left holding a beat on the port.
#. Standby for 400 ``reg_clk`` cycles with register reads and writes, as in the earlier version of the test.
#. A power-up with the held beat still valid (DR-2). It must be taken only once ``obj_tready`` is 1, and ``DROPPED_BEATS`` must agree with the model. Then a frame of cutouts.
#. A supply fault at line 3 of the next frame. ``pwr_rail_good`` falls 0.1 ns after a rising ``reg_clk`` edge, which gives the longest window, and the switched domain is forced unknown at that moment. After 40 ``reg_clk`` cycles the rail returns, the sequencer powers up on its own, and one more frame is sent.

Every record of these frames starts in the first band, so the band table entry of the second band is never written after a power-up (DR-7).

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - every output port, ``scan_out`` included, and every always-on register is known
     - at every ``clk`` cycle from the end of the first reset, except the clamped outputs in the supply-fault window
   * - the clamped outputs (``obj_tready``, ``pix_*``, ``scan_out[15:0]``) read 0
     - while the switched domain is forced unknown, outside the supply-fault window
   * - ``bus_out`` equals ``bus_in`` two ``clk`` cycles earlier
     - every cycle
   * - every bitmap beat equals the reference model, and a beat offered is held until taken
     - every frame
   * - the clamps close within one ``reg_clk`` period of the fault, ``pwr_rail_on`` falls and ``SUPPLY_FAULT`` and ``reg_irq`` are set
     - supply fault
   * - ``FRAME_COUNT`` and ``DROPPED_BEATS`` agree with the model
     - after each frame

Results on the repaired layout of run L29, with 191,866 switched nets forced and 29,977 switched flops and latches and 13 SRAMs set unknown at each power-up, are below. On L32, the layout of sign-off runs S5 and S6 and of release 1.0, the test passed within ``make signoff`` with the same figures and 195,019 switched nets forced:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bitmap
     - 4,545 beats compared over 2 whole frames and 2 cut ones, none wrong
   * - held beat across the power-up (DR-2)
     - kept valid until taken, ``DROPPED_BEATS`` as the model
   * - supply-fault window
     - 12.804 ns, within the ``reg_clk`` period of 12.903 ns
   * - unknown ports and always-on registers
     - none
   * - verdict
     - pass

The first run of this test, on layout L24, failed on two findings. Six switched chains ended on data flops without a reset, such as lane queue entries, and ``scan_out`` showed their unknown data for 125 to 135 ``clk`` cycles after each power-up. Ending each chain on a flop with a working reset left five chains unknown in L28, since those flops load data from unwritten storage, so each switched chain now leaves through a gate with ``test_mode`` ahead of its clamp, and ``scan_out[15:0]`` read 0 in functional use. At the edge that closes the clamps after a supply fault, ``rip_regs`` sampled the core's status through the still open clamps, so ``IRQ_STATUS`` bits 0 to 3 took unknown values until software cleared them, which on silicon can raise false interrupts. The register file now masks the status with ``pwr_rail_good`` at the port (*Epidote-RIP design review*, DR-5), and L28 showed no unknown there.

``make clamp-sim-bad`` runs the same testbench on a copy of the netlist with the enable of the ``pix_tvalid`` clamp tied high, and passes only if the run fails on the unknown ``pix_tvalid``. On L24, L29 and L32 it did, before the first power-up, and the clamped outputs were not low with the rail off. The earlier version of the test, which ran the standby alone, passed on the layouts of runs L22 to L24, and failed with a flop that feeds a clamp left off the switched list and with a switched tie cell left unforced.

Cells have no delays, so the window is measured at zero delay and says nothing about glitches. The switched clock gates are transparent while their clock is stopped, so they follow their inputs after a power-up instead of staying unknown. A flop left off the switched list is not found by the simulation, since its unknown clock and reset make it unknown anyway, but the count of forced nets finds any cell without switched inputs, such as a tie cell.

Clock trees
-----------

``make check-clocks`` reads the last stage's DEF with sign-off's extraction of it (``signoff run ... --only parasitics``) and, in one session for each mode and each of the slow and fast corners, walks the always-on ``clk`` tree, the switched tree behind the clock gate and the ``reg_clk`` tree down to the register clock pins. It fails where a register hangs on none of the trees, a tree has no buffers, a clock-path slew is over its limit, or a pair of registers that exchange data across ``reg_clk`` and ``clk`` has clock arrivals more than 0.30 ns apart, the bound that *Epidote-RIP specification* derives (Clocks and resets, Clock trees). The switched domain's clock gate is reported but not held to the bound.

On the routed layout of L25 before its repair, with ``clk`` 0.574 ns after ``reg_clk`` where they meet, the check failed in all six sessions (pairs up to 0.710 ns apart at the slow corner). On L27 it passed, with mean arrivals at the slow corner of 2.542 ns (always-on ``clk``), 2.537 ns (switched ``clk``) and 2.542 ns (``reg_clk``), and every pair within 0.15 ns. On L31 it failed again at the slow corner in ``func`` and ``standby``, with the always-on ``clk`` registers 0.26 ns ahead of the switched ones and pairs up to 0.366 ns apart. On L32, with the always-on chain, it passed in all six sessions (means of 2.678, 2.621 and 2.874 ns, worst pair 0.193 ns at the slow and 0.178 ns at the fast corner).

Timing with the kit's cell views
--------------------------------

Sign-off times the cells with the flow platform's copy of their Liberty views (revision 0.1.3), and a chip flow reads the kit's own (revision 0.1.4). ``make kit-timing`` times each of ``func``, ``standby`` and ``shift`` with the kit's views at the slow and the fast corner, on sign-off's extraction of the last stage, in a session of its own for each mode and corner, so that the port budgets count from the same reference pins as sign-off's. It fails on any negative setup slack at the slow corner or hold slack at the fast corner, and on a session that gives no figure. On L39 it failed, with an object input into the intake at -0.007 ns of setup. The figures of the release layout are in the run record *Release 2.0*.

Bus wires
---------

``make check-bus-wires`` follows each of the 514 bus ports through its buffers to its stage flop, and fails on a routed wire over 1,000 um, on an unrouted one, or when it finds fewer than two nets a port. On L39 it failed as it should, with 146 of 1,660 wires over the limit and the longest at 2,023 um (record *Bus repeaters along their wires*).

Coverage and mutants
--------------------

Sign-off measures coverage over the twelve bench runs and draws its mutants from the RTL as synthesis reads it. In run S3 the runs reached 99.4% of the lines (1,018 of 1,024) and 99.3% of the branches (442 of 445), and caught 28 of 30 mutants over all modules and 18 of 20 in control logic. The lines not reached are listed in sign-off's ``coverage/uncovered.txt``; they are in the dispatcher's and the sequencer's rarely taken arms.

The draw once failed before any mutant was on, because a variable part-select write in the lane (``build_count[7 * count_line +: 7]``) is written back by synthesis as a slice that starts at a negative index, which the simulator places wrongly. The RTL now writes the four slices through fixed offsets. The survivors of earlier draws each gave the bench a case: a held last beat of a frame, an overflow in each lane alone, a frame of all 256 bands after an aborted one, records in bands with each bit of the band number set, a 16-band frame of 400 one-line records, and a test-mode section at the end of the register run. The four survivors of S3, and why no short test reaches them, are in the record of that run.

Release 2.1
-----------

Release 2.1, at its commit fbe62a3, is verified on the patched copy of the sources that ``make polarity-src`` writes under ``build/polarity/src``. Release 3.0 runs the same cases on its own sources (below). The released bench and model in ``tb/`` and ``model/`` stay as they are, and the locked bench still passes on release 2.0. The patched bench keeps every check of the released one, expects ``ID`` 0x5249_0208 and adds the polarity to its existing twelve runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - four frames of alternating polarity, each received while the one before streams, an aborted negative frame, ``CTRL`` written in mid-frame and on the edge that takes a first beat
     - ``+test=frames``
   * - negative, positive and negative frames with ``pix_tready`` low on alternate beats, so beats pass the skid register across each change
     - ``+test=backpressure``
   * - a blank negative frame of two bands, 4,096 beats of all ones without an idle cycle
     - ``+test=light``
   * - negative lines whose spans end at, start on or cover pixel 127 of the first beat
     - ``+test=edges``
   * - ``NEGATIVE`` through a drain, a power-down, a power-up, a quick power cycle and a supply fault, with negative frames after each power-up
     - ``+test=power``
   * - ``NEGATIVE`` kept through ``rst_n`` and cleared by ``reg_rst_n``
     - ``+test=reset_core``, ``+test=reset_reg``
   * - a negative frame of 600 records
     - ``+test=overflow``
   * - ``ID``, ``CTRL`` bit 2 write and read, its reset value and the byte strobe
     - ``+test=registers``

On the patched RTL the bench passed in 21.6 s of simulation (sign-off run S16 on the commit of release 2.1, fbe62a3, gave the same figures and passed the faults below), with 99.5% of lines (1,215 of 1,221) and 99.4% of branches (503 of 506) covered, and no line that the RTL patch adds among the uncovered ones. Sign-off's draw of mutants caught 27 of 30 and 18 of 20 in control logic. Two drawn mutants lie in the new logic, ``beat_negative`` stuck at 0 and the match of ``frame_ready`` that loads the dispatcher's flag stuck at 0, and both were caught. Draws with other seeds, run for review only, caught 26 of 30 (seed 2) and 22 of 30 (seed 3), the survivors of seed 3 all in logic of release 2.0. Two faulty variants of the change in ``eco/polarity/faults`` are sign-off faults of the ECO's configuration, and each fails the patched bench. The complement at the output register's input fails ``+test=power`` and ``+test=backpressure`` on beats from the skid register. The flag taken from the line being read fails ``+test=frames`` and ``+test=backpressure`` on beats 60 to 63 of a frame's last line.

The project's own benches have patched copies in ``eco/polarity/tests.patch``:

- The expander's unit bench drives ``lane_negative`` with each band's polarity and compares every beat with the model's bitmap, complemented in negative frames, at both lane counts and four-state. Two phases run one-band frames back to back, at full rate and with ``pix_tready`` low on every other cycle. ``make bad-polarity``, ``bad-polarity-ahead`` and ``bad-polarity-skid`` fail it with no complement, with the flag taken three stages early and with the skid register loaded uncomplemented.
- The always-on unit bench checks ``ID`` version 2 and ``CTRL.NEGATIVE`` through both resets, a power-down and two supply faults.
- The gate-level bench checks ``ID`` version 2, ``CTRL`` bit 2 and a negative frame after a core reset whose blank band must come out as ones.
- The clamp simulation sets ``NEGATIVE`` with the power-down write, keeps the line in flight at the drain positive, and compares negative frames after the power-up and after the supply fault with the patched model.

Each new check was seen to fail on release 2.0's RTL or netlists or on a copy broken on purpose. The always-on unit bench's default target stops at its lint step on four warnings in the expander's writer and store, which release 2.0 gives too, so its lint at eight lanes is not reached. Its run target passes. The gate-level bench takes its expected frame from its own rectangles, not from the model. The expander's unit bench shows each frame's polarity on every band, so a design that read lane 0's flag again at a later band of the same frame would pass it.

The ECO's netlist is proved equal to the patched RTL by the equivalence checker and by sign-off's ``equiv`` and ``rtl`` checks, and every own check of the layout runs on the ECO layout within ``make polarity-checks`` (*Epidote-RIP runs*, The polarity ECO on the layout of release 2.0).

Release 3.0
-----------

Release 3.0 has release 2.1's function in its own sources: the patches above are applied to ``rtl/``, ``model/``, ``tb/`` and ``tests/`` (commit c3a02d2), and the locked bench and model are release 2.1's. The two faulty variants of the polarity are patches on the RTL in ``tests/cases/faults`` and faults of the main sign-off configuration, and each still fails the bench. The expander unit bench's three polarity inputs run from ``tests/unit/expander`` itself.

The spares are checked on the final layout:

- ``make check-spares`` fails where a register has no spare flop of its own domain and clock within 300 um along rows and columns (DR-30), where a spare tie drives more than eight pins or a spare input is off its cluster's ties (DR-31), where a spare of placement's plan is missing, of another master, not fixed or more than 20 um from its planned corner, or where a spare flop is off its domain's clock tree, its reset net, its scan chain or ``scan_en``, and where a spare stands outside its domain's rows or supply. ``make check-spares-cases`` damages a copy of the final database in twelve ways, one at a time, and passes only where the check fails on each with its own message and passes on the layout.
- ``make check-domains`` gives a spare the domain of its rows, and takes a spare AND2 on always-on rows with an input from ``iso_n`` as a clamp (DR-28). ``make check-domains-cases`` runs it on the layout with its unused always-on clusters and on a copy whose always-on AND2 clamps a switched register's output, which must pass, and on three bad inputs, which must each fail the crossing check alone: the same clamp with its ``iso_n`` input on a tie, the clamp on the enable's inverted branch, and a switched spare that drives an always-on pin.
- ``make check-floorplan`` counts the spares into the synthesized utilization, which it judges against the floorplan's target of 63%, and notes the spare flops in each scan chain.
- The scan shift simulation passes through all 18 chains with the spare flops in them, and the four-state run and the clamp simulation pass on the netlist with every spare in.
- The read-back of the hand-off netlist times ``rst_n`` into both reset synchronizers' first stages in ``shift`` at every corner with both revisions of the cell views, and fails below 0 ns (DR-29).

Equivalence needs no setting for the spares: the equivalence checker proves the netlist with its registers free rather than paired one to one, and sign-off's equivalence and register checks pass with no entry for the spares.

Release 3.1
-----------

Release 3.1 is verified on the patched copy of the sources that ``make band-late-src`` writes under ``build/band_late/src``: ``eco/band_late`` holds the RTL, model, bench and test patches, applied in that order. The committed ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as released in 3.0, and make still builds release 3.0's layout from them.

- The patched bench keeps every check of the locked one, expects ``ID`` 0x5249_0308 and six interrupt bits, and stays within its twelve runs. A monitor at the ports expects ``BAND_LATE`` wherever the stream idles between two bands of one frame with ``pix_tready`` high. The workload reads ``IRQ_STATUS`` after each frame and finds the bit exactly where its stream paused. Light frames with and without back-pressure, a drain in mid-frame, a power cycle and a supply fault leave it clear. A clear during a pause leaves it set, the enable drives ``reg_irq``, and pauses of one ``clk`` cycle at both ``clk`` phases set it.
- The two faulty variants of the change, the bit set in the gap between frames and the bit set when back-pressure stalls the readout, are patches on the patched RTL in ``eco/band_late/faults`` and faults of the ECO's sign-off configuration. Each fails the patched bench (DR-34).
- The expander unit bench drives one-cycle band waits, in which ``band_wait`` must stay high for two ``clk`` cycles at both phases, and checks it low after reset, between frames, before a frame's first band, during a drain, as the readout restarts after a drain, and under back-pressure with every lane on time. ``make bad-band-wait`` builds the expander without the stretch and passes only where the bench fails (DR-32).
- The always-on unit bench, the four-state run and the clamp simulation expect version 3 and six interrupt bits. The clamp simulation drives the band wait unknown with every other switched net while the domain is off and after a fall of ``pwr_rail_good``, and ``IRQ_STATUS[5]`` and ``reg_irq`` must stay known. ``make clamp-sim-mask-bad`` runs it on a copy of the ECO netlist whose AND2 that masks the set has that input tied high, and passes only where the run fails on an unknown ``BAND_LATE`` after the supply fault and nowhere else.
- Equivalence proves the ECO netlist against the patched RTL's synthesis, and sign-off's register check proves every next state against the patched RTL, with no entry for the spares that now hold ``read_in_frame``, the delayed wait and the two register bits.
- On the ECO layout, the spare check takes the list of spare pins that the change moved (``CHECK_USED``): each listed pin must be on its net, every other spare keeps release 3.0's rules, and the reach of 300 um is reported for the unused spare flops alone. ``make band-late-spare-cases`` damages copies of the ECO database three ways and passes only where the check fails on each. The domain check takes the band wait's clamp of the netlist as standing for aon4's AND2, and fails on release 3.0's layout against the patched netlist (``make band-late-domains-case``).
- ``make band-late-compare`` compares the ECO's DEF with release 3.0's and fails on any changed cell, a change of the power grid, a removed net or more changed nets than the change's own. ``make band-late-paths`` gives the slack at each register input that the change drives, in ``func`` at the slow and fast corners with both revisions of the cell views.

Release 3.2
-----------

Release 3.2 has the band lateness in ``rtl/`` and ``tests/``, and the project's bench is the released bench and model with the patches in ``tests/bench`` applied, which ``make bench-src`` writes under ``build/bench`` and ``design.json`` names. The bench keeps its twelve runs, since sign-off allows no more, and three checks run at the end of existing runs:

- ``split_writes`` (``+test=commands``): data before the address and the address before the data with gaps of 0 to 3 cycles, both at once, strobes, unmapped and read-only addresses, reads beside a held channel and at the edge that completes the write, a second write's data behind held data and behind a held response, and ``IRQ_STATUS`` cleared by split channels. The register monitor models the held channel and fails on a held channel's ready, on a ready while a response waits, and on a ready that changes right after a valid rises. The background traffic of every run sends the channels apart in half its writes.
- ``repeated_aborts`` (``+test=frames``): a drop by ``obj_tuser`` after a drop with a clear between, a one-beat frame after a half-record end and after another one-beat frame, 64 back-to-back first beats with a clear in the middle, and two record overflows and two span overflows in a row with clears between. The model counts every abort and each frame's first store overflow.
- ``rendering_status`` (``+test=light``): ``STATUS`` polled back to back, bit 5 at 1 in every read from three ``reg_clk`` cycles after a frame's last object beat to its last bitmap beat, and 0 once idle, for one record at four ``clk`` offsets, 60 records, overlapping frames, half-record and one-beat frames, back-pressure, three bands and a band that pauses.

Each of the three fails on release 3.1's RTL and passes on release 3.2's at ``LANES`` 8 and 4 (the four-lane runs through a parameter file outside the project, since sign-off's bench sets no parameter). On release 3.1 the monitor's first messages are ``reg_wready while write data is held``, ``second frame dropped after the clear: IRQ_STATUS 0x00000000, expected 0x08`` and ``STATUS reads 0x00000054 7 clk edges after the frame's last object beat``. Release 3.1's bit 5 rose 8 to 10 ``clk`` cycles after the last object beat. The gap of about three cycles before a frame's first line was not seen in our runs at any of the four clock offsets. The two record overflows and two span overflows in a row pass on release 3.1 too, since their levels fall for hundreds of cycles between frames.

Three faulty variants give release 3.1's behaviour back, as faults of the sign-off configuration (``tests/cases/faults``): a channel taken alone and not held (caught by ``+test=workload``'s traffic), the abort taken from the rise of a per-frame level (``+test=frames``) and rendering from the units' busy terms (``+test=light``). The two faults of the band lateness join them there.

The unit benches check the same rules at their units, each with bad inputs that must fail: the intake (every ``frame_end``, ``frame_abort_event`` and ``record_overflow_event`` at its edge; ``bad-abort``, ``bad-overflow``, ``bad-frame-end``), the lane (``overflow_event`` where the level rises; ``bad``), the always-on register file (events as two-cycle pulses at both ``clk`` phases, masking, split channels and held readies; five bad inputs in ``tests/unit/aon/bad``) and the expander (``frame_sent``; ``bad-frame-sent``). The always-on bench's lint step still stops on the four expander warnings of release 2.0.

The timing check with the kit's cell views judges hold at the slow corners as well as the fast ones (``make kit-timing``), and fails on a hand-written table with a hold miss at ``slow_kit`` (``make kit-timing-case``). Release 3.1's L47, built again from a clean clone of f09d2d1 (run B32), has +0.222 ns of hold at ``slow_kit`` in ``func`` and ``shift`` and +0.353 ns in ``standby``, so that check would have passed there.
