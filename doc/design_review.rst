Epidote-RIP design review
=========================

The design was reviewed against the requirements before design work began. Each finding was shown with a concrete case worked through the design, and the specification now carries the fix. Rows DR-12 to DR-17 come from a second pass over the same design, after the first fixes. Rows DR-18 and DR-19 come from a review of the change to eight lanes and a smaller expander for release 2.0, made by reading that change with the requirements and the design as released. Rows DR-20 to DR-24 come from a reading of the rebuilt expander alone, its specification and RTL with the requirements, before its layout, made apart from the work that wrote them. DR-20 and DR-21 were confirmed by simulation. Rows DR-25 to DR-27 come from a reading of the release 2.1 change, the bitmap polarity, against the requirements, the plan and the released design. That reading left out the lanes, the record store, the timing constraints, the scan and power-domain scripts and the UPF, and it could not show from the documents whether free sites and leaf clock buffers with spare load stand near the new loads, nor the slack of the new paths. The ECO then found free sites for every new cell, but no clock leaf with room within 100 um of any new switched register's model (*Epidote-RIP specification*, Release 2.1). Rows DR-28 to DR-31 come from a reading of the release 3.0 change, the function of 2.1 in the RTL and spare cells in the layout, with the requirements, the plan and the released design. That reading also asked where a used spare flop's reset would come from, and found the cluster's area, the utilization, chain balance with the spares, the unknown state of a switched spare after power-up and equivalence with unmatched spares sound. It did not read the RTL, the testbenches, the grid and floorplan scripts or the routing stages, and it noted that two flops and one pair of XOR gates a cluster cannot carry a change of 2.1's size in metal. Rows DR-32 to DR-36 come from a reading of the release 3.1 change, the interrupt bit ``BAND_LATE`` made in metal with release 3.0's spares, against the requirements, the plan and the released design, with the cases worked through the released readout, register file and layout. Rows DR-37 to DR-41 are faults found in release 3.1 after its sign-off, three at its ports and two in its checks, each shown with a case run on the released RTL or read from the released scripts. They are mended in release 3.2.

Severity is high where the case gives a wrong bitmap, a protocol violation or a failed sign-off, medium where it costs margin that a later stage must recover, and low where only the text was wrong. The last column names the testbench run (``+test=NAME``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A dark record with a right edge at 8191.996 lights pixel 8191 (center 8191.5), so its span is [0, 8192). With 13-bit span fields the end wraps to 0, the span is stored as empty and the line comes out blank. A clear cutout that reaches the right edge is not cut.
     - high
     - Span start and end are 14 bits with the end exclusive, and the edges are clamped to 0 to 8,192.
     - ``+test=edges``
   * - DR-2
     - The DMA holds a beat with ``obj_tvalid`` at 1 across a power-up. The core reset was released one ``reg_clk`` cycle before the clamps opened, so the intake took the beat while the port still showed ``obj_tready`` at 0, and the DMA sent it again. All later records of the frame are shifted by one beat.
     - high
     - UNCLAMP comes before RUN, so the clamps open while the core is still in reset and the ports first show reset values. The intake also resynchronizes on ``obj_tuser``.
     - ``+test=power``, and the clamp simulation of the routed netlist, where a beat is held valid from the drain through standby and power-up with the switched domain unknown, and ``DROPPED_BEATS`` and the next frame match the model
   * - DR-3
     - In scan shift the sequencer's registers are in a chain. A 0 shifted into the rail request drops ``pwr_rail_on`` and the board cuts the switched rail, and a shifted reset value clears the switched chains in mid-shift.
     - high
     - ``test_mode``, taken from the port, holds ``pwr_rail_on`` at 1 and the clamps open, and bypasses the reset synchronizers.
     - scan shift simulation, which also checks that ``pwr_rail_on`` and the resets stay constant
   * - DR-4
     - A toggle command flop in ``rip_regs`` and its copy in the core are cleared by different resets. After either reset alone, or a power cycle, the two disagree and the core runs a command that was not written, in the first cycle after the reset.
     - high
     - Control from the register port to the core is a level. No toggle crosses between the clocks, and no pulse crosses towards the core.
     - ``+test=commands``
   * - DR-5
     - Closing the clamps combinationally on a fall of ``pwr_rail_good`` needs a path from a ``reg_clk`` input with 6.4 ns of external delay to ``clk`` outputs with 2.6 ns, which misses by 2.75 ns. A registered clamp lets undefined values out for up to one ``reg_clk`` period.
     - high
     - A fall of ``pwr_rail_good`` while the rail should be on is treated as a supply fault. The clamps close at the next ``reg_clk`` edge from a register and ``SUPPLY_FAULT`` is set. No combinational path runs from ``pwr_rail_good`` to a port. The window itself has no fix, because the combinational path cannot meet timing, so it is stated as a known limitation for integration. The clamp simulation of L24 showed that the register file also sampled the undefined core status at the edge that closes the clamps, so ``IRQ_STATUS`` bits 0 to 3 could be set falsely by a supply fault and stay unknown until cleared. The register file now masks the core's status with ``pwr_rail_good`` at the port (commit 6bc9522), and the clamp simulation of L28 showed no unknown there.
     - clamp simulation, with a rail fault 0.1 ns after a ``reg_clk`` edge. On L24 and L28 the clamps closed 12.804 ns after the fall, ``SUPPLY_FAULT`` was set, the bus was undisturbed and the frame after the next power-up matched the model
   * - DR-6
     - If the span buffers swap only when all lanes and the expander are done, the fetch of a band's first line cannot start before the last line of the previous band has ended. A light frame then loses ``n + 3`` cycles at each band boundary, where ``n`` is the span count of the first line.
     - high
     - Each lane swaps alone, once its build is closed and the expander has released that lane's lines of the previous band, so the next fetch overlaps the streaming of the last line.
     - ``+test=light``
   * - DR-7
     - With records freed one by one and record ``i`` at address ``i``, an address that the next frame reuses is linked into a band list that the current frame is still walking. Frame N then draws part of frame N+1, or loses a record. After power-up the band table holds unknown data.
     - high
     - Records are not freed singly. The next frame is taken once the dispatcher has read the last band of the current one, and its addresses restart at 0. Band-valid flags in registers, cleared at reset and at each frame start, mark the current table entries.
     - ``+test=frames``, and the clamp simulation of the routed netlist, whose frames after each power-up leave the second band's table entry unwritten and SRAM contents unknown, and match the model with no unknown at the always-on side
   * - DR-8
     - On the peak workload, a pour with about 62 clear cutouts per line, a lane needs about 8,800 cycles to build its four lines of a band, while the band streams in 2,048. A sustained 64 cycles per line cannot hold across bands.
     - high
     - None to the rate, because one stored span per cycle is the required merge rate. The pause between bands is specified with the build-time formula. ``line_cycles`` holds the rate within a line at 64, and ``band_cycles`` records the mean band time.
     - ``+test=workload``
   * - DR-9
     - A clock trunk from the north-east pins along always-on rows to a gate at the center, and out to the far corners, gives 2 to 3 ns of insertion. ``reg_clk`` registers in the corner then clock far earlier than the switched ``clk`` registers they exchange data with, and hold fails.
     - medium
     - The switched clock gate sits in the north-east box, the three trees are balanced to one insertion target, and port registers stay within the window around the mean arrival that sign-off measures.
     - ``make check-clocks`` on sign-off's extraction of the last stage, which holds every crossing pair within the 0.30 ns that the specification derives (Clocks and resets, Clock trees), and sign-off's clocks check. The check failed on the routed layout of L25 before its repair (pairs up to 0.71 ns apart) and passed on L27, where the mean arrivals at the slow corner are 2.542 ns (always-on ``clk``), 2.537 ns (switched ``clk``) and 2.542 ns (``reg_clk``). It failed on L31 (0.366 ns), whose always-on tree came 0.26 ns ahead of the switched one once routed, and passed on L32 with an always-on delay chain (2.678, 2.621 and 2.874 ns, worst pair 0.193 ns). ``reg_clk`` in L32 sits about 0.2 ns after the ``clk`` means, within the bound but not at one target.
   * - DR-10
     - Four span buffers in one row take 2,811 um of the 3,030 um width. That leaves about 100 um for the expander, the always-on strip and 320 gather wires, at the same mid-east spot as the 389 bus and bitmap pins.
     - high
     - The span buffers stand in columns of facing pairs with lane channels open toward the expander. The record store and intake are in the north-east quadrant, and the expander is at mid-height in the east half.
     - floorplan and placement run
   * - DR-11
     - A record was counted as 115 bits where it has 113 (1 + 2 x 13 + 2 x 21 + 2 x 22). Below 8 lanes a band table of 256 entries covers only ``1,024 * LANES`` lines. After a reset in mid-frame the intake had no way to find the next frame's start, and the effect of ``rst_n`` alone on the bus stages was not stated.
     - low
     - The record size is corrected, a frame is up to 256 bands, ``obj_tuser`` marks the first beat of a frame, and the interface states what ``rst_n`` does to the bus.
     - specification text, ``+test=reset_core`` (reset in mid-frame, then a new frame)
   * - DR-12
     - An edge that moves 11 pixels over 6,000 lines has a slope of 0.47/256 pixel per line, which rounds to 0 with a fixed 8-bit fraction. It is drawn vertical and ends 11 pixels off. In general an edge of ``H`` lines can be ``H / 512`` pixel off.
     - high
     - The slope has ``8 + s`` fraction bits with ``s = floor(log2(last_line - first_line))``, derived by the hardware from the record's height. An edge then stays within 0.008 pixel.
     - ``+test=edges``
   * - DR-13
     - Resets were asserted asynchronously. ``rst_n`` falling within a ``reg_clk`` setup window changed the core's status levels as ``rip_regs`` sampled them, which can set a false interrupt bit, and ``obj_tready`` or ``pix_tvalid`` could change inside a neighbor's setup window. None of these paths was timed.
     - high
     - Both edges of each reset are synchronized by two registers of its clock, and the synchronized reset drives the clear pins, so assertion and release happen at clock edges and are timed as recovery and removal. ``test_mode`` bypasses the synchronizers.
     - ``+test=reset_min``, ``+test=reset_core``, ``+test=reset_reg``, recovery and removal in sign-off timing
   * - DR-14
     - ``CTRL.POWER`` is cleared while the expander holds beat 20 of a line with ``pix_tready`` at 0. The clamps closed at once, so ``pix_tvalid`` fell before the beat was taken, which AXI4-Stream forbids, and the modulator received a line of 20 beats.
     - high
     - A commanded power-down drains. The sequencer raises a drain request, the intake stops, the expander finishes its line through ``pix_tlast`` and reports idle, and only then do the clamps close (RUN, DRAIN, DOWN, OFF). Only a supply fault or ``reg_rst_n`` clamps at once.
     - ``+test=power``, ``+test=backpressure``
   * - DR-15
     - ``CTRL.POWER`` is cleared and set again a few cycles later. The sequencer passes through OFF and leaves it at once on the ``pwr_rail_good`` that is still high from the previous power-on, before the board has cut the rail, so the core is reset and released on a rail that then falls.
     - high
     - OFF is left only after ``pwr_rail_good`` has been seen low since the rail was last on.
     - ``+test=power``
   * - DR-16
     - 64 one-pixel spans at x = 0, 2, ..., 126 all fall in beat 0. A decoder that handles one span per cycle in the beat it lights needs 127 cycles for that line, where 64 are required for any line.
     - high
     - Each line is fetched a line ahead, one span per cycle. Release 1.0 set the spans as toggles into a double-buffered bitmap of 2 x 64 words of 128 bits. Release 2.0 keeps them in a compact line store of offsets, with a word of more than 18 edges packed as its mask (DR-19). Each beat is the prefix XOR of its word's toggles, seeded by the coverage carried from the word before, so any legal list takes 64 cycles.
     - ``+test=workload``, which includes the dense line, and the expander's unit bench, which asserts 64 cycles per line on 64 one-pixel spans in the first, a middle and the last beat, on two edges in each of the 64 words, on words of 17 to 20 edges, on dense beats back to back across two lines and on the release orders, each also behind long stalls of ``pix_tready``
   * - DR-17
     - 1.9 mm2 over 105,000 cells is 18.1 um2 per cell, so a lane of 10,700 cells needs 0.19 mm2. Two stacked columns of span buffers leave each lane about 231 um by 703 um (0.16 mm2) between its SRAMs, which is over full before routing.
     - high
     - The span-buffer columns are spread across the core with open rows beside each lane, so each lane has at least 0.26 mm2 next to its SRAM pins.
     - floorplan and placement run
   * - DR-18
     - Two lane columns at the 1,057 um slot of release 1.0, with the record store, the band table, the east strip and the north-east box side by side in the north half (1,381 um in 1.0), need 3,496 um of width. A core at 63% and 3:2 is about 3,074 um wide, and keeping that arrangement needs an 8.15 mm2 core, about 49% utilization.
     - high
     - The record store, with intake and dispatch between its pairs, moves south of the always-on channel's east end, and the band table stands north beside the expander. The plan also put a register stage on the object stream between its north pins and the intake. The intake already takes each beat into registers, which placement puts between the pins and the store, and the object-stream inputs met timing by 1.29 ns at placement (run P1), so no stage was added, which keeps ``obj_tready``'s behaviour as the interface gives it.
     - floorplan and placement run at eight lanes in the 63% outline, with the lanes' open area beside their pins, per-region utilization, global-route overflow and the committed picture
   * - DR-19
     - A compact line store with a separate buffer of dense masks (16 edges a word, two halves) is 4,436 bits, 0.29 mm2 of flops at 49 um2 before any logic. A third half, or 8 edges a word, takes the flops alone to 0.37 to 0.39 mm2, and the decoders put the expander over its 0.40 mm2 bound.
     - high
     - A word of more than 18 edges is dense, and its mask is packed into the 19 slots that its own offsets would fill, so one ring of 128 slots a half serves both kinds of word. Slots are released as the line two back streams, so no third half is needed.
     - first synthesis of the new expander with its area, the expander's unit testbench (one-pixel spans in one beat, words of 18 and 19 edges, two edges in every word, dense beats back to back) and the workload run at 64 cycles per line
   * - DR-20
     - The stream waits for band ``b``. Lane 0 holds band ``b`` at cycle ``T`` and lane 1 at ``T + 2``, line 0 of the band is empty and line 1 has 64 spans. The fetch opened line 0 on lane 0 alone, the readout started it at once, and line 1 was written one cycle after line 0's last beat, so ``pix_tvalid`` fell for a cycle inside the band with ``pix_tready`` high. A lane 20 cycles late left 19 idle cycles.
     - medium
     - The readout starts a band's first line only once every lane has held the band for 8 cycles, whether it was idle or still sending the band before (commit 61585c9). A first fix (e6d37fd) waited for every lane and, after an idle readout, for the band's second line, and the unit bench's sweep still found idle cycles when lane 1 came 11 to 6 cycles before the band before ended.
     - the expander's unit bench, band gate phases (every lane holding the band at once but one, 2 to 20 cycles later) and the sweep of lane 1's arrival, which fail on the RTL before each fix
   * - DR-21
     - A drain request that reaches the core after beat 58 of line ``L`` has been taken lets line ``L + 1`` go out whole, because the readout runs six beats ahead of ``pix_tdata`` and has already started ``L + 1``, whose codes it clears as it reads them. Idle came 69 cycles after the request, where the interface said the core finishes the line it is sending and the specification bounded a drain by one line.
     - medium
     - The interface and the specification now say that a drain finishes every line whose readout has begun, which is the next line too for a request in the sending line's last five beats (59 to 63, first written as six until the unit bench showed that a request at beat 58 holds the next line back), and bound a drain by about 70 ``clk`` cycles. Holding back a line whose codes are cleared is not practical.
     - the expander's unit bench, drain phase (a request after each beat 1 to 63 and between lines)
   * - DR-22
     - The specification counted about 3,600 flops and 0.18 mm2 for the expander at 49 um2 a flop. The RTL holds about 4,500 at eight lanes, and the per-lane gather and copies of the lanes' counts were not counted, nor the 384 clock gates, so the 0.30 mm2 aim was out of reach and the 0.40 mm2 bound at risk.
     - medium
     - The copies of the counts were replaced by the current and next line's counts, wide groups went behind clock gates, and the specification now gives the synthesized figures of the frozen RTL: 4,271 flops, 390 clock gates and 0.385 mm2 at eight lanes, within the bound and over the aim.
     - synthesis of the frozen RTL, record *Rebuilt expander and the lane count for release 2.0*
   * - DR-23
     - The Budgets table still charged the 16,384 flops of the line bitmap and decided the lane count by them.
     - low
     - The table gives the line store's and the expander's figures and the reason for eight lanes.
     - specification text
   * - DR-24
     - A dense word takes 19 slots, so 128 slots fit in 7 words, and the first slot of such a line is freed at beat 57, not 56. The tightest margin is another case, two lines of 64 spans after an idle readout, where the second line's last span is written one cycle before it is needed. The specification also gave the gather's latency as four cycles where the RTL takes six from the walk's decision.
     - low
     - The Throughput and Gather paragraphs are corrected. The margin of one cycle is stated, and the late-lane rule of DR-20 keeps it when a lane comes late.
     - the expander's unit bench, the seven-word release case, and the fetch margin it reports
   * - DR-25
     - The released bench fails the start-up of every run unless ``ID[31:8]`` reads 0x5249_01, and its register run compares the whole ``ID``. An ``ID`` of version 2 therefore fails all 12 runs, and the project's gate-level, clamp and unit benches check the same value. The plan also counted on tie cells for the ``ID``, which synthesis did not leave, because it folded the value into the read-data logic of bits 9:8.
     - high
     - Release 2.1's bench is a patched copy of the released bench and model, which keeps every check and expects version 2. The project's own benches that read the ``ID`` get patched copies too. The new version is made as a change of the read-data logic.
     - the patched bench on the RTL and on both netlists, whose register run reads ``ID`` and ``CTRL``, and the patched gate-level, clamp and unit benches, each seen to fail on release 2.0
   * - DR-26
     - The bench allows at most twelve runs and already has twelve, so a new run for the polarity would fail the bench check. A separate bench does not count at a release, and mutants in the new logic would then go unseen there.
     - medium
     - The polarity cases go into existing runs of the patched bench (``frames``, ``backpressure``, ``light``, ``power`` and ``registers``), within the bench check's limits of 12 runs and 40 s.
     - mutants drawn from the patched RTL with the new logic in the draw: two of the 50 drawn lie in the new logic and both are caught
   * - DR-27
     - The output stage has a skid register beside the output register, and the prefix takes its seed for the next beat from the beat it hands on. An inversion at the output register's data input alone sends the skid register's beat uninverted after each stall. An inversion placed ahead of the seed's tap sends every odd beat of a line uninverted. A flag taken from the line being read puts the next frame's polarity on the last four beats of a frame.
     - high
     - The complement is applied once, where the prefix hands the beat to the output stage, and feeds both registers. The seed stays on the uncomplemented beat, and the flag travels with the beat through the readout stages.
     - a negative frame with ``pix_tready`` low on alternate beats across a change of polarity, a blank negative line (64 beats of all ones) and a negative span over pixel 127 of the first beat, in the patched bench (``+test=backpressure``, ``+test=light``, ``+test=edges``), and two faulty variants of the change, each seen to fail the patched bench: the complement at the output register's input (``+test=power`` and ``+test=backpressure`` fail) and the flag without its pipeline (``+test=frames`` and ``+test=backpressure`` fail)
   * - DR-28
     - The flow's domain upkeep puts a cell in the always-on group only if it drives an always-on pin, and the domain check judges a cell by its loads the same way. A spare AND2 in the north-east box has an open output, so it falls out of the group: placed, it is moved to switched rows and tied to ``VDD_SW``, and fixed, its power pin goes to ``VDD_SW`` on a ``VDD_AON`` rail. Used later as a clamp, it is not named as one, and the upkeep stops on an unclamped crossing.
     - high
     - Every spare is named with the prefix ``spare_``. An unused spare takes the domain of its rows, as fill does, in the upkeep, in the domain and floorplan checks and in the UPF. A spare AND2 on always-on rows with an input from ``iso_n`` counts as a clamp.
     - the domain check on the final layout, with a case of an unused always-on cluster and one of its AND2 used as a clamp, and bad inputs that fail (``make check-domains-cases``), sign-off's LVS
   * - DR-29
     - The two delay cells that mended the hold of ``rst_n`` in ``shift`` existed only in 2.1's ECO stage, which leaves the tree. The routed repair skipped ``rst_n`` by name and loaded only the platform's cell views, and in 2.1's ECO trials the read-back with the kit's views gave -0.032 ns at the core synchronizer and then -0.023 ns at the ``clk`` synchronizer, while the integration notes tell the chip that it needs only the port budget.
     - medium
     - The shift repair of the routed layout loads the kit's cell views as well and gives ``rst_n``'s paths into both first stages the data inputs' hold margin. The read-back of the hand-off netlist times those paths in ``shift`` and fails below 0 ns.
     - read-back of the hand-off netlist with both revisions of the cell views, ``shift``, fast corner (``make views``)
   * - DR-30
     - The bus stages stand from about 1,143 to 1,980 um along the channel and across its 216 um of bit rows. Channel clusters every 500 um leave a stage flop about 250 um from the nearest along the channel and 108 um across it, 358 um in all, over the 300 um rule, and a cluster at the west end serves no register and stretches the always-on tree by 0.9 mm.
     - medium
     - Always-on clusters stand only where always-on registers are: three over the stages' stretch, at most about 380 um apart, one on the east strip and two in the box.
     - the spare check's distance rule on the final layout (``make check-spares``)
   * - DR-31
     - A cluster has 30 tied input pins. Two ties would drive 15 or more each, over the fanout limit of 8 if their nets are held. If they are not held, repair gives pins ties of their own, about 2,400 cells that neither the plan nor the spare table describes, as it once did for the SRAMs' tied pins (4,319 ties).
     - medium
     - Four ties a cluster, two low and two high, at most eight pins each, with held nets like the SRAMs' ties. The spare check counts the tie loads.
     - the spare check's tie loads and sign-off's fanout check on the final layout
   * - DR-32
     - A band wait can last one ``clk`` cycle. With the lanes' hold count at 7, the band's last line ends at ``clk`` edge E and the band becomes ready at the same edge, so the readout is idle only from E to E + 1, and the port shows one idle beat with ``pix_tready`` high. When E is a ``reg_clk`` edge, the register file samples the wait at E and at E + 2 and finds 0 both times. The bit stays 0, and the interface's "if and only if" fails.
     - high
     - The wait is stretched by one ``clk`` cycle in the switched domain before it crosses. It is ORed with its copy one cycle late, which a switched spare flop beside the readout holds.
     - the expander's unit bench, directed one-cycle waits in which the stretched wait stays high for two ``clk`` cycles, and its bad input without the stretch
   * - DR-33
     - The plan gave the bit two definitions that disagree: not every lane has finished building the next band, and an idle cycle between two bands. The readout needs 8 more cycles after the last lane swaps before the band is ready, and the band's first line needs its spans written, so a lane that finishes two cycles before the band is due still leaves about 9 idle cycles at the port.
     - medium
     - The bit is defined only by the readout idling between two bands of one frame.
     - the patched bench: the peak workload (``+test=workload``), whose frames set the bit, and light frames with ``pix_tready`` high and under back-pressure, one after the workload in the same run and others in ``+test=light`` and ``+test=backpressure``, which leave it clear
   * - DR-34
     - The wait is 0 in the core's reset state, and a clamped core is in reset, so the mask with ``pwr_rail_good`` at the port acts only at the ``reg_clk`` edge after ``pwr_rail_good`` falls, before the clamps close. The bench is two-state, and its only supply fault in a frame comes at line 3 of a light frame of two bands, where the wait is 0 at that edge. A faulty variant without the mask therefore passes the bench and would fail sign-off's faults check at release.
     - high
     - The faulty variants are ones the bench can catch: the bit set in the gap between frames, and the bit set when back-pressure stalls the readout. The mask is covered by the clamp simulation and its bad input. The patched bench's power run also takes a clear at the edge where ``pwr_rail_good`` is first seen low during a pause, and a copy of the RTL without the rail mask failed it in the simulator, a check by hand that is not a sign-off fault.
     - the two faulty variants as sign-off faults of the ECO's configuration, and the clamp simulation on the ECO netlist, which drives the crossing unknown while the domain is off and after a fall of ``pwr_rail_good`` and keeps ``IRQ_STATUS[5]`` and ``reg_irq`` known, with its bad input, a copy of that netlist without the mask
   * - DR-35
     - The plan held every other net, which the flow's routing does not do. With the change on L43, the routed repair stage rerouted 15 nets whose pins had not changed, three of them clock nets, and the shift repair rerouted 308 untouched nets, where its router also inserted a diode. Fixed wiring and ``dont_touch`` do not stop the router. With that route, both goals fail: 0 cells added, and no more nets rerouted than the change's own.
     - medium
     - The changed nets are routed in a session of their own from the edit's DEF, with every other net special and no diode insertion, and their wiring is spliced into the DEF. The nets rerouted are counted by comparing the DEF with release 3.0's.
     - the route in its own session with every other net held, sign-off's frozen check against release 3.0 (base layers, clock tree, ports, pins, pin order, outline, top metals), and its figures of cells added (0) and nets rerouted
   * - DR-36
     - The readout's registers stand at about (2,360 to 2,475, 1,290 to 1,340) um. The east strip's cluster aon3, at (3,096, 1,538) um, is 277 um from the nearest leaf of ``iso_n`` and about 500 um from the register logic, with no always-on cluster between, and a switched buffer cannot repeat a clamped net. At the kit's antenna ratio and the gate area of a spare's input, about 190 um of unprotected wire is the limit, so both always-on legs of a crossing there would rest on jumpers alone.
     - medium
     - The long run stays switched, with switched spare buffers as repeaters, and the crossing is aon4's AND2 in the north-east box, beside the status clamps and a leaf of ``iso_n``.
     - the domain check on the ECO layout, with aon4's AND2 taken as a clamp, sign-off's antenna, slew and timing checks, and the clamp simulation
   * - DR-37
     - A master sends ``reg_wvalid`` with ``FRAME_BANDS`` data two cycles before ``reg_awvalid``. Both readies are 1, so W transfers alone and then AW, but the write is accepted only when both valids are 1 in one cycle. The data is dropped, B never comes and the master waits for ever.
     - high
     - A channel taken alone is held, with its ready at 0, until the other channel is taken. The write is accepted at that edge and answered on B. The readies still come from registers, so no path runs from a valid to a ready.
     - ``+test=commands`` (split channels in both orders with gaps of 0 to 3 cycles, and background traffic with split channels in every run), the always-on unit bench, and the faulty variant with the channel dropped
   * - DR-38
     - A frame is dropped by ``obj_tuser`` while the previous frame's abort still holds the abort level at 1, and software has cleared ``FRAME_ABORT``. The level stays 1, the register file sets the bit only on a rising edge, and the second drop is never reported. A single beat with ``obj_tuser`` and ``obj_tlast`` after a half-record end is lost the same way.
     - high
     - Aborts, each frame's first record overflow and each lane's first span overflow of a frame cross as pulses stretched to two ``clk`` cycles, which ``reg_clk`` samples once, and set their bits as levels. The two overflows were not seen to fail, since their levels fall for hundreds of cycles between frames, and use the same rule.
     - ``+test=frames`` (repeated aborts, a one-beat frame after a half record, 64 back-to-back first beats, two record and two span overflows in a row with clears between), the intake and always-on unit benches, and the faulty variant with the abort taken from the level's rise
   * - DR-39
     - ``STATUS`` bit 5 was formed from the dispatcher's and the lanes' busy and the expander's open frames. It rose 8 to 10 ``clk`` cycles after the frame's last object beat, and a gap of about three cycles between the band's build and the expander's first line was reported at one timing of a one-record frame.
     - medium
     - The core counts the frames that have taken their last object beat and not yet sent their last bitmap beat, and bit 5 is 1 while the count is not 0.
     - ``+test=light`` (``STATUS`` polled back to back over the whole frame for nine frame shapes), and the faulty variant with the busy terms
   * - DR-40
     - The timing check with the kit's cell views paired hold only with the fast corners, so the hold at ``slow_kit`` that every run writes was never judged, while the README called hold with both revisions closed.
     - medium
     - The table judges hold at ``slow``, ``fast``, ``slow_kit`` and ``fast_kit``, and setup at ``slow`` and ``slow_kit``.
     - ``make kit-timing`` and its bad input (``make kit-timing-case``)
   * - DR-41
     - CI ran the layout items (constraints, macros, placement, grid, routing, antennas, slack) only on release 3.0's layout and ran release 3.1's configuration without coverage and mutants, so the layout that shipped and its RTL were held to fewer checks than release 3.0.
     - medium
     - Release 3.2 is a new layout of the RTL that ships, so the one configuration that CI runs covers both. The ECO's stages leave the build and CI.
     - CI (``.ci/run``)
