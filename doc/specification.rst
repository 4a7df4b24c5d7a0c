Epidote-RIP specification
=========================

Epidote-RIP is the run-length rasterizer for one head of the laser direct imager. It takes trapezoid records from the host, sorts them into bands of lines, merges each record into sorted span lists per line, and streams the bitmap at 128 pixels per cycle. It is a single flat block in IHP SG13G2 at 155 MHz. An always-on rail feeds the register port, the power sequencer, the clamps and the neighbor's bus stages, and a switched rail feeds the rest, all 21 SRAMs included.

Everything seen at the ports and registers is specified in *Epidote-RIP interface*, which is the authority for behaviour. These notes describe how the block is built and derive its main sizes and margins.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Level
     - ``epidote_rip``, flat
   * - Clocks
     - ``clk`` (6.451 ns, 155 MHz) and ``reg_clk`` (12.903 ns, 77.5 MHz), from one source with aligned rising edges
   * - Resets
     - ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``, active low
   * - Modes
     - ``func``, ``standby`` (switched domain off and clamped), ``shift`` (scan shift at 25 MHz with both domains on)
   * - Supplies
     - ``VDD_AON``, ``VDD_SW`` and ``VSS``, all at 1.2 V
   * - Hierarchy
     - ``u_aon`` (always-on) and ``u_core`` (switched) under the top
   * - Sizing parameter
     - ``LANES``, 4 or 8

``LANES`` is kept to powers of two so that the lane of a line is a bit select of the line number. It is 8, which gives the requirement's 21 SRAMs. The planned size at that count is about 126,000 cells as synthesized and 148,000 as placed (see Budgets).

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Domain, clock
     - Function
   * - ``rip_regs``
     - always-on, reg_clk
     - AXI4-Lite slave with the setup, status and interrupt registers
   * - ``rip_power_seq``
     - always-on, reg_clk
     - rail request, clamps, core clock enable, core reset and drain request
   * - ``rip_bus_pipe``
     - always-on, clk
     - the neighbor's two pipeline stages of 257 bits
   * - ``rip_clamp``
     - always-on
     - one AND gate per bit on the signals that leave ``u_core``
   * - ``rip_intake``
     - switched, clk
     - takes records, stores them and links each into the list of its start band
   * - ``rip_store``
     - switched, clk
     - record store and band table SRAMs
   * - ``rip_dispatch``
     - switched, clk
     - walks the records active in each band in file order and sends them to the lanes
   * - ``rip_lane`` (``LANES`` copies)
     - switched, clk
     - edges of a record on the lane's lines and the span merge
   * - ``rip_expander``
     - switched, clk
     - fetches span lists and streams 128-pixel beats

Intake and record store
~~~~~~~~~~~~~~~~~~~~~~~

A record is 113 bits (1 + 2 x 13 + 2 x 21 + 2 x 22). It is stored as two 64-bit words at the same address of two different 256x64 SRAMs, so that one record is read per cycle. Four such macros give 512 records, and the spare 15 bits of each record hold the 9-bit pointer to the next record of its band list. Record ``i`` of a frame sits at address ``i``, so the address gives file order.

The band table is one 256x32 SRAM with a head and a tail pointer (9 bits each) for each of the 256 bands. Because the macro holds unknown data after power-up and stale entries after a frame, 256 band-valid flags in registers mark the current entries. They are cleared at reset and at each frame start.

Records are not freed one by one. The next frame is taken only once the dispatcher has read the last band of the current one, and its addresses start again at 0. The intake holds ``obj_tready`` low for one cycle after each record while it links it, so a record takes three cycles at full rate, and a full store of 512 records is taken in 1,536 cycles (9.9 us).

Dispatch
~~~~~~~~

For band ``b`` the dispatcher merges the list of the band with the carry list left by band ``b - 1``, comparing addresses, so that records reach the lanes in file order. Records that reach below band ``b`` join the carry list for ``b + 1``, and records that end in ``b`` leave it. A band is closed by a marker message, which also tells the lanes when the band is the last of its frame.

For each record the dispatcher computes the slope shift ``s`` from the record's height and the two base offsets ``slope * (band_first_line - first_line)`` (36 bits, signed). A lane then only adds ``slope`` times the offset of its line in the band. Each message goes to all lanes through a short FIFO, and the dispatcher waits while any FIFO is full.

Lanes
~~~~~

Lane ``i`` owns lines ``band_base + i + LANES * k`` for ``k`` = 0 to 3, so a band is ``4 * LANES`` lines. For each record that covers one of its lines, the lane computes the edges and the span by the pixel rule of the interface, and merges the span into that line's list (union for dark, subtraction for clear).

The merge streams the stored list through one compare-and-select stage at one stored span per cycle. Port A of the building SRAM reads the list, the read data is registered at the macro, the stage decides, and port B writes at an index that trails the read index by the pipeline depth. An insertion therefore cannot overwrite an unread span, and the two ports do not meet on one address.

A stored span is 32 bits, with start and end of 14 bits each and the end exclusive. A span that reaches the last pixel ends at 8,192, which needs the 14th bit. A line holds 64 spans, so the four lines of a lane fill 256 words, which is one 256x32 macro. The span counts (7 bits per line) are registers, and a buffer is emptied by clearing them.

Each lane has two span buffers. One builds band ``b`` while the expander reads the other for band ``b - 1``. A lane swaps independently of the others, once its build of band ``b`` is closed (last write included) and the expander has released its lines of band ``b - 1``. The fetch of band ``b``'s first line then overlaps the streaming of band ``b - 1``'s last line, and a light frame streams without a gap between bands.

Frame polarity
~~~~~~~~~~~~~~

A negative frame (*Epidote-RIP interface*, Negative frames) can stream while the next frame is received, so its polarity cannot be read from ``CTRL`` at the output. It travels with the frame as a flag instead:

- The intake latches ``CTRL.NEGATIVE`` with ``FRAME_BANDS`` at the frame's first beat.
- The dispatcher copies the latched flag when it starts to walk the frame and sends it with every message of the frame. It takes the next frame only once its message queue is empty, so no message carries another frame's flag.
- Each lane carries the flag beside the message through its queue, its edge pipeline and its building and expanding buffers.
- Only lane 0's copy is read, because a frame opens on lane 0's first line of band 0. Synthesis removes the other lanes' copies.
- The expander takes the flag from lane 0 on a frame's first line and passes it from line to line (see Expander, Polarity).

The flag adds 24 registers, one always-on on ``reg_clk`` (``CTRL.NEGATIVE`` itself) and 23 switched on ``clk``. The core reset clears the flag in the intake, the dispatcher, the lane's buffers and the expander. The copies in the lane's queue and edge pipeline and the fetch's input register have no reset, like the data beside them, and each is loaded before it is read. After a power-up or a core reset the flag is therefore 0 wherever it is used, until a frame is taken.

Slope precision
~~~~~~~~~~~~~~~

We scale the slope by the record's height. It has ``8 + s`` fraction bits, with ``s = floor(log2(last_line - first_line))`` (0 for a record one line high), and the hardware derives ``s`` from the two line fields.

Let ``H = last_line - first_line``. With a fixed 8-bit fraction, a slope rounded by the host is off by up to 1/512 pixel per line, so an edge ends up to ``H / 512`` pixel off. For 6,000 lines that is 11.7 pixels. With ``8 + s`` bits, and the host rounding the slope to the nearest step, the slope error is at most ``2^-(9+s)`` pixel per line, and since ``H < 2^(s+1)`` the accumulated error stays below 1/256 pixel. The arithmetic shift adds less than another 1/256 pixel, so an edge is always within 0.008 pixel of its exact position.

The 22-bit signed slope keeps ``13 - s`` integer bits. Since ``H >= 2^s``, an edge can move by almost 8,192 pixels across its record whatever its height, which covers any edge that the host has clipped to the line. The product ``slope * d`` needs 35 bits, and the base offsets carry 36.

Build time
~~~~~~~~~~

A record costs a lane ``n + 4`` cycles on each of its lines on which it has a non-empty span, where ``n`` is the number of spans stored on that line before the merge, and one cycle on each of its other lines. The band's closing marker costs two cycles more. The lane's unit testbench checks this cost for every band it builds.

The lanes do not build independently. The dispatcher sends each record to every lane's queue at once and waits while any queue is full. A queue holds four records, so no lane runs more than four records ahead of the slowest, and a band takes between the largest of the lanes' own sums and the sum over its records of each record's largest lane cost (*Epidote-RIP interface*, Throughput). The two bounds agree for records that cover every lane.

A band of 32 lines streams in 2,048 cycles at ``LANES`` = 8. For records that cover every lane, each lane builds its four lines in that time, so it has 512 cycles per line. A dark pour followed by ``c`` clear cutouts on a line costs ``4 + c(c + 1)/2 + 4c`` cycles, since the ``j``-th cutout finds ``j`` spans. That fits 512 cycles up to ``c`` = 27 (490 cycles). A pour with more than about 27 cutouts per line therefore builds slower than it streams, and the stream pauses between bands until the slowest lane is done. At ``LANES`` = 4 a band streams in 1,024 cycles, and the limit is 18 cutouts. These limits hold for a pour and cutouts that each run across the band's lines, and in our runs 28 and 19 such cutouts pause the stream. Cutouts one line high load one lane each. Sent line after line they fit only up to 7 per line at either lane count, and sent with the lines in turn up to 12 per line at eight lanes and 10 at four, since each of them still costs every lane a cycle on each of its four lines.

The merge rate of one stored span per cycle is required, so we keep it and accept the pause. ``line_cycles`` stays at 64, and the workload run records ``band_cycles``. On the peak workload (about 62 cutouts per line) a lane needs about 8,800 cycles per band.

Expander
~~~~~~~~

The expander streams the lines of a band in order, so line ``l`` of a band comes from lane ``l mod LANES``. It must hold 64 cycles per line for any legal span list. A decoder that lights one span per cycle in the beat it falls in does not, because 64 one-pixel spans at x = 0, 2, ..., 126 all fall in beat 0 and take 127 cycles. We therefore fetch each line a line ahead, one span per cycle, into a compact line store, and build each beat from the store as its word streams.

Edges
    A span [s, e) toggles the coverage at pixel ``s`` and at pixel ``e``, unless ``e`` is 8,192. An edge at pixel ``x`` lies in word ``x / 128`` at offset ``x mod 128``. The lane merge joins spans that touch, so the edges of a line are distinct and sorted, and a line holds at most 128.

Line store
    The store has two halves, and line ``L`` uses half ``L mod 2``. Each half is a ring of 128 slots of 7 bits and a code of 5 bits for each of the 64 words. A code of 0 to 18 is the number of edges in the word, held as their offsets in that many consecutive slots, in order. A word of 19 or more edges is dense: its code is 19 and its 128-bit toggle mask fills the next 19 slots (slot ``k`` holds mask bits ``7k + 6`` to ``7k``, and the top 5 of the 133 bits are zero). A line's words follow each other in the ring from where the half's previous line ended. A dense word has at least 19 edges and takes 19 slots, so no line needs more than 128 slots.

Writing
    The writer takes one span a cycle, as the lane gives them. It keeps the word being filled, its edge count, its first slot and a 128-bit toggle accumulator. Each edge sets its bit in the accumulator, and its offset goes to the next slot while the word has fewer than 19 edges. A word is closed when an edge of a later word arrives, or with the line's last span. Its code is then written, and a word of 19 or more edges also writes its accumulator into its first 19 slots over the offsets. One span can close the current word, the start's word and, as the line's last span, the end's word, with at most one of them dense. A word without edges is never written. The reader clears each code as it reads it, and reset clears them all, so such a word reads 0.

Release
    The writer of line ``L + 2`` shares its half with the readout of line ``L``. Each half has a read and a write pointer, counted modulo 256. A slot may be written when it lies less than 128 slots ahead of the read pointer, and a code when the readout of line ``L`` has read that word or left the half. A span that would break either rule waits whole. The fetch of line ``L + 2`` opens only once the readout of line ``L`` has started. The store holds no reset, and a slot is only read after it has been written in the same line, so its value after power-up does not matter.

Reading
    A beat reads its word's code and a window of 19 slots from the half's read pointer, which then moves on by the code, or by 19 for a dense word. A sparse word's toggles are the OR of the one-hot decodes of its first ``code`` offsets, and a dense word's are the window's first 128 bits. Each beat is the prefix XOR of its toggles, seeded with the last pixel of the beat before it in the line. The prefix XOR over 128 bits is seven levels deep and is pipelined, and ``pix_tdata`` comes from a register.

Polarity
    Each line stores a polarity flag beside its other line flags. A frame's first line takes lane 0's flag, which the fetch registers as it does lane 0's last-band flag, and every later line takes the flag of the line opened before it, one entry back in the four-entry store. From there the flag travels with the beat through the readout stages (select, window, toggles and prefix), with the same enables as the first-line flag. It cannot be taken from the line being read, because the readout runs four beats ahead of the output register, and the last four beats of a frame would then carry the next frame's polarity. The complement is applied once to each beat, where the prefix hands it to the output stage, so that the output register and the skid register both take complemented data. A beat held by ``pix_tready`` at 0 is therefore neither inverted twice nor sent uninverted from the skid register. The prefix still takes its seed for the next beat from the uncomplemented beat.

Gather
    The read data of all lanes is registered at the east edge, next to the expander, before the lane is selected, so a whole cycle is left for the wire from the far lane column. A span therefore reaches the writer six cycles after the walk decides to read it (five after the read enable leaves the expander), and the fetch keeps up to eight reads in flight, which covers its loop of seven cycles.

Throughput
    A line of 64 spans takes 64 cycles to write, so the writer and the readout run at the same rate. The worst case is a line ``L`` whose 128 slots lie in its last words. A sparse word holds at most 18 edges and a dense one takes 19 slots, so 128 slots lie in at least 7 words, and the readout of ``L`` frees its first slot at its beat 57 at the latest. A line ``L + 2`` of 64 spans from its first word is then written by beat 57 + 64 plus the pipeline, a few cycles before its readout starts at beat 128. A line whose slots are fewer leaves the rest of the ring free from the start. The tightest case is another one: two lines of 64 spans after the readout has been idle, where the second line's last span is written one cycle before the readout needs it. The readout starts the first line of a band only once every lane has held that band for 8 cycles. A lane that came later would have its line opened too late for 64 spans to be written before the readout reaches it, and would leave a gap inside the band. The 8 cycles restore the margin of one cycle that two lines of 64 spans have when their lanes are ready together. The unit bench measures these cases, with one lane 2 to 20 cycles late and a sweep of its arrival around the end of the band before.

Size
    The two halves' 2 x 128 x 7 slot bits and 2 x 64 x 5 code bits are 2,432 flops, against 16,384 for a bitmap. With the writer's accumulator and command, the window, the beat pipeline, the output and skid registers, the span queue and the gather of 8 x 32 bits, the expander holds 4,271 flops and 390 clock gates at eight lanes. Synthesized from the frozen RTL (commit 7c51b2b), it is 21,938 cells and 0.385 mm2, of which 0.209 mm2 are flops at the 49 um2 of the plain flop, before the scan flop (63.5 um2) replaces it after the floorplan. That is within the expander's budget of 0.40 mm2 of synthesized cells and over its aim of 0.30 mm2, since the format of the line store alone fixes about 2,800 flops.

Stalls on ``pix_tready`` and the drain for power-down are as the interface specifies. The readout decides to start the next line at the end of its current one, five beats before that line's last beat reaches ``pix_tdata``, and a read word's code is cleared at once. A drain request first sampled while beat 59 to 63 is shown therefore lets the next line go out whole, and it cannot be held back. One sampled at beat 58 or earlier holds the next line back, as the expander's unit testbench shows.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 16 16

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - record store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.5 x 118.8
     - 0.373
   * - band table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.6 x 118.8
     - 0.049
   * - span buffers
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2 per lane
     - 702.8 x 137.0
     - 1.541 at 8 lanes

At 8 lanes that is 21 macros and 1.96 mm2 as drawn, above the requirement's estimate of 1.5 mm2. At 4 lanes it is 13 macros and 1.19 mm2.

Each macro sits behind a wrapper (``rip_sram_*``) with the BIST inputs tied off and the delay inputs tied to 1. All pins are on the bottom edge. The slowest access at the slow corner is 5.5 ns. After 5% derate and 0.2 ns uncertainty, 0.48 ns of the 6.451 ns period are left for the wire to the capture register and its setup. Read data is therefore captured by a register placed at the macro pins, with no logic in between, and is valid two cycles after the address. Address hold into the macros is about 0.9 ns at the slow corner, and we expect hold repair there to cost on the order of 2,000 delay cells (estimate).

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are created on their ports and timed together, with no clock groups. Every ``reg_clk`` edge coincides with a ``clk`` edge, so a path from ``clk`` to ``reg_clk`` is launched at most one ``clk`` period before its capture, and a path from ``reg_clk`` to ``clk`` is captured at the next ``clk`` edge. Both directions are ordinary paths of one ``clk`` period (6.451 ns), and hold is checked at the shared edge. The path from ``CTRL.NEGATIVE`` to the intake's latch is one of them, as the path from ``FRAME_BANDS`` is.

Control from the register port to the core is a level (``ENABLE``, ``NEGATIVE``, ``FRAME_BANDS``, the drain request, the clock enable and the core reset), and status returns as levels that ``reg_clk`` samples. The core's events (an abort, a record overflow, a span overflow) return as pulses stretched to two ``clk`` cycles, which ``reg_clk`` samples exactly once. No toggle crosses, and no pulse crosses towards the core, so a reset of either side alone cannot make the other act on a command twice.

The switched clock is gated by ``sg13g2_slgcp_1`` behind ``rip_clock_gate``. Its enable is the sequencer's register or ``test_mode``, and its test enable is ``scan_en``.

Clock trees
~~~~~~~~~~~

The always-on ``clk`` tree, the switched ``clk`` tree behind the gate and the ``reg_clk`` tree are balanced to one insertion target where ``reg_clk`` and ``clk`` registers exchange data. A difference ``d`` between the capturing and the launching register's clock arrival lowers a crossing path's hold slack by ``d`` and raises its setup slack by as much, and the reverse for a negative ``d``. With the arrivals taken out, the crossing paths of layout L25 kept these margins on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Direction
     - Hold at the fast corner
     - Setup at the slow corner
   * - ``reg_clk`` to ``clk``
     - 0.48 ns
     - 3.17 ns
   * - ``clk`` to ``reg_clk``
     - 0.30 ns
     - 2.45 ns

Hold binds, so the clock arrivals of every launching and capturing pair may differ by at most 0.30 ns at each corner. The crossing paths then meet hold without delay cells. ``make check-clocks`` holds every pair to this bound on sign-off's extraction of the last layout stage, at the slow and the fast corner. The switched domain's clock gate is the exception, because it stands at the root of the ``clk`` tree by design and its enable from the sequencer has a setup check of its own.

The flow sets two delay chains twice, after the tree is built and again in the repair of the routed layout on sign-off's extraction, because routing lengthens the trees unevenly. The always-on ``clk`` chain brings the always-on registers to the switched registers' mean arrival. The ``reg_clk`` chain then brings the ``reg_clk`` registers to the middle of the earliest and the latest ``clk`` register that they exchange data with, which keeps the worst pair smallest.

Resets
~~~~~~

There are three reset synchronizers (``rip_reset_sync``). They take ``rst_n`` on ``clk``, ``reg_rst_n`` on ``reg_clk``, and the core reset, which either ``rst_n`` or the sequencer's core reset register asserts, on the free-running ``clk``. Each has two registers of its clock with the raw reset on the first D input, so both edges of the reset are synchronized. The synchronized reset drives the clear pins of the domain's flops. Assertion and release therefore both happen at clock edges and are timed as recovery and removal. Asynchronous assertion would change the core's status levels and handshake outputs at any time in the cycle, on paths into ``reg_clk`` flops and port neighbors that no timing check covers. In ``test_mode`` a mux passes the reset port straight through.

The minimum lengths in the interface (Resets) are derived as follows. A raw reset must be low for two cycles to be sampled low cleanly at least once, whatever its phase. The synchronized reset then clears the flops behind it at the next edge, and the longest handshake behind it must have ended.

.. list-table::
   :header-rows: 1
   :widths: 18 20 34 14 14

   * - Reset
     - Capture
     - Longest handshake
     - Needed
     - Margin
   * - ``rst_n``
     - 2 clk cycles
     - line in flight, flushed in 1 clk cycle
     - 3 clk cycles
     - 5 clk cycles
   * - ``reg_rst_n``
     - 2 reg_clk cycles
     - register access, 2 reg_clk cycles
     - 4 reg_clk cycles
     - none
   * - core reset
     - 1 reg_clk cycle (2 clk)
     - line in flight, flushed in 1 clk cycle
     - 1.5 reg_clk cycles
     - 6.5 reg_clk cycles

``rst_n`` also clears the two valid bits of the bus stages. The core reset does not reach them, so power cycling leaves the bus undisturbed.

Power domains and sequencing
----------------------------

``u_aon`` holds ``rip_regs``, ``rip_power_seq``, ``rip_bus_pipe``, the reset synchronizers, the switched clock gate and the clamps. ``u_core`` and all SRAMs are switched. ``VSS`` is shared and joined in metal.

Every signal that leaves ``u_core``, to ``u_aon`` or to a port, passes a clamp. A clamp is one ``sg13g2_and2_1`` per bit, which holds the signal low while ``iso_n`` is low, and ``iso_n`` is the sequencer's register or ``test_mode``. Signals into ``u_core`` need no clamp. The UPF states ``PD_AON`` at the top and ``PD_SW`` for ``u_core``, the supplies, and the isolation that the clamps implement.

The sequencer runs on ``reg_clk`` with the states of the interface (Power sequencing), and each output it drives comes from a register. Its design points are these:

- Power-up opens the clamps one cycle before it releases the core reset (UNCLAMP before RUN), so the ports first show the core's reset values.
- A commanded power-down drains. In DRAIN the sequencer holds a drain request (a level), the intake stops, and the expander finishes the line it is sending through ``pix_tlast`` and then reports idle. Only then are the clamps closed (RUN, DRAIN, DOWN, OFF). DOWN keeps the clock running with the core in reset for four cycles before OFF stops the clock and drops ``pwr_rail_on``.
- A supply fault or ``reg_rst_n`` closes the clamps at once, without a drain.
- OFF is left only after ``pwr_rail_good`` was sampled low at a ``reg_clk`` edge after the one at which ``pwr_rail_on`` fell, so a quick power cycle cannot start from a stale good.
- No combinational path runs from ``pwr_rail_good`` to a port.
- In ``test_mode``, which is taken from the port and not from a scanned register, ``pwr_rail_on`` is forced to 1 after its register, the clamps are held open, the clock gate passes the clock and the core reset follows the ``rst_n`` bypass.

The core leaves reset about 10 ``reg_clk`` cycles (129 ns) after the edge that samples ``pwr_rail_good`` high. That is 8 cycles in RESET, one in UNCLAMP and one for the core reset synchronizer. With ``pix_tready`` high a drain lasts at most the rest of one line and the whole of the next, about 70 ``clk`` or 35 ``reg_clk`` cycles, so ``pwr_rail_on`` falls at most about 43 ``reg_clk`` cycles (0.55 us) after ``CTRL.POWER`` is cleared. These two figures come from the state table and have not yet been measured in simulation.

Power window
~~~~~~~~~~~~

Sign-off takes the block's power, and the static drop of each rail at that power, over a window of the workload run (``+test=workload``). The window is the workload's peak phase, in which one band streams at one beat per cycle while every lane merges the next band and ``bus_in`` toggles in every cycle. It lasts one band time, 2,048 cycles (13.21 us) at eight lanes. The testbench prints its edges as ``peak_from_ns`` and ``peak_to_ns``, and the sign-off configuration names these two figures.

The phase follows from the lanes' double buffer. A lane builds band ``n + 1`` while the expander streams band ``n``, and on the pour scenes of the workload a band takes about 3,300 cycles to build at eight lanes (``band_cycles``, 3,290 in run S8) against 2,048 to stream (see Build time). Every band except the last of its frame therefore streams while the lanes merge. The rest of the run is quieter. The expander waits between bands, the lanes are idle while the last band of a frame streams, and the start-up and the intake of a frame come before any merge.

The testbench sees only the ports, so it finds the window from the bitmap stream:

- A band is a candidate when its ``4 x LANES`` lines stream in exactly ``256 x LANES`` cycles and it is not the last band of its frame.
- The candidate is confirmed when the stream then waits for the next band, because the lanes were still building that band when this one ended.
- The last confirmed band of the run is kept. ``bus_in_valid`` and 224 of the 256 ``bus_in_data`` bits toggle in every cycle of the workload, so the bus needs no test of its own.

We checked the choice at four lanes, in release 1.0, on the RTL with the simulator (seed 1), from the toggle counts of its activity file summed over the nets of each window. The kept band was the seventh of the second frame (292,865 to 299,472 ns of a 318 us run). That check was not repeated at eight lanes, where sign-off's run S8 took the window from 169,122 to 182,335 ns.

.. list-table:: Toggles per cycle by window, RTL workload, seed 1
   :header-rows: 1

   * - Window
     - Cycles
     - Lanes
     - Expander
     - Whole design
   * - Kept band, lanes merging
     - 1,024
     - 835
     - 967
     - 4,047
   * - Busiest band, second of the second frame
     - 1,024
     - 787
     - 1,036
     - 4,118
   * - Last band of the second frame, lanes idle
     - 1,024
     - 89
     - 1,014
     - 3,342
   * - Between the first two bands, expander waiting
     - 1,490
     - 768
     - 269
     - 2,803
   * - Whole run
     - 49,304
     - 672
     - 494
     - 3,128

The kept band toggles 29% more per cycle than the whole run, and it is within 2% of the busiest band. The other bands that stream at full rate while the lanes merge lie between 3,591 and 4,118.

At four lanes Verilator, which sign-off uses, drew other scenes from the same seed, so its window fell elsewhere (277,015 to 283,622 ns of 299,984 ns), again on the seventh band of the second frame. There each lane merges in 89 to 92% of the window's cycles and all four together in 67%, against 72 to 82% and 55% over the whole run. Sign-off's run of the routed netlist prints the same window as Verilator's run of the RTL.

Test
----

- Full scan with ``sg13g2_sdfrbp``. The flops are swapped after the floorplan and stitched by location after the first global placement.
- There are 18 chains: 16 in the switched domain on ``clk``, balanced within 2%, one always-on on ``clk`` and one always-on on ``reg_clk``. No chain crosses a domain or a clock, so no lockup latches are needed.
- A chain does not end on the first stage of a synchronizer.
- The switched chains' outputs pass the clamps, which ``test_mode`` holds open.
- ``scan_en`` has a separate buffer tree and drives the test enable of the clock gates.
- The SRAMs are not tested through scan, and their BIST ports are tied off.

Floorplan and clocking
----------------------

The floorplan and the clock trees are derived in *Epidote-RIP floorplan*, and only their structure is summarized here.

- The core is a 3:2 rectangle, long west to east, sized at RTL freeze from the synthesized area at 63% utilization (standard-cell plus macro area over core area).
- The always-on region is one connected shape. A bus channel runs west to east at mid-height, with ``bus_in`` pins mid-west and ``bus_out`` pins mid-east in the same order and the two stages in the middle third. An east strip holds the bitmap output clamps and joins the channel to a north-east box, which holds ``rip_regs``, ``rip_power_seq``, the switched clock gate, the clock roots and the register, power, scan and clock pins.
- The span-buffer columns are spread across the core with open rows beside each lane, so each lane has at least 0.26 mm2 next to its SRAM pins. Each lane is a facing pair of its two SRAMs around its logic channel, and the channels open toward the expander.
- The record store pairs, with intake and dispatch between them, and the band table are in the north-east quadrant, below the object-stream pins. The expander is at mid-height in the east half, with the bitmap pins beside ``bus_out``.
- The switched clock gate roots the switched tree in the north-east box. An always-on ``clk`` branch runs down the east strip and along the bus channel. The three trees (always-on ``clk``, switched ``clk`` and ``reg_clk``) are balanced to one insertion target, and port registers stay within the sign-off window around the mean arrival, from which the port budgets count.
- The grid uses Metal1 rails, Metal5 and TopMetal1 straps for each rail, and TopMetal2 taps (four on ``VDD_AON``, six on ``VDD_SW``, with a ``VSS`` tap beside each). Signals use Metal1 to Metal5.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Budget
     - Derivation
   * - Cells at 8 lanes
     - 125,798 synthesized, about 141,000 at placement and 149,652 in the repaired layout (run S8)
     - about 11,300 per lane and 35,000 for the rest, of which the expander is 21,900, where the plan counted 19,000 for the rest
   * - Line store
     - 2,432 flops
     - 2 x (128 x 7 + 64 x 5), see Expander
   * - Expander
     - 0.385 mm2 synthesized, budget 0.40 mm2
     - 4,271 flops and 390 clock gates, see Expander
   * - Cell area
     - 2.071 mm2 synthesized
     - 16.5 um2 per cell, against the requirement's estimate of 1.9 mm2 at 18.1 um2 per cell
   * - Macro area
     - 1.96 mm2
     - see Memories
   * - Core
     - 3,107.52 x 2,071.44 um
     - (2.073 + 1.962) mm2 / 0.63 at 3:2, in whole rows and sites, then 12 sites wider for the always-on strip's ground strap
   * - Lane area
     - at least 0.26 mm2 per lane
     - a lane is 0.171 mm2 of cells as synthesized, so about 66% locally before scan and repair
   * - SRAM read
     - 0.48 ns
     - 6.451 - 1.05 x 5.5 - 0.2 ns, before wire and setup
   * - Port paths, bus and bitmap
     - 3.65 ns inside the block
     - 6.451 - 2.6 - 0.2 ns
   * - Port paths, object stream
     - 3.05 ns inside the block
     - 6.451 - 3.2 - 0.2 ns
   * - Port paths, register and power
     - 6.30 ns inside the block
     - 12.903 - 6.4 - 0.2 ns
   * - IR drop per rail
     - grid designed for 1.2%
     - the 2% limit at 1.25 times the workload's power is 1.6% at the workload's power
   * - Line time
     - 64 cycles (412.9 ns)
     - 8,192 pixels at 128 per cycle
   * - Band time, light frame
     - 2,048 cycles (13.2 us) at 8 lanes
     - 32 lines of 64 cycles with no gap
   * - Band time, dense frame
     - recorded as ``band_cycles``
     - see Build time

The requirement estimates about 105,000 cells and 21 SRAMs as placed, with 1.9 mm2 of cells, and the plan counted 19,000 cells outside the lanes. The design has 35,000 there, so eight lanes give 125,798 cells synthesized and about 148,000 placed (148,457 in layout L39), and four lanes about 80,000 synthesized and 93,000 placed. The estimates of 105,000 at eight lanes and 62,000 at four are therefore low by about the same share at both counts, and the planned size is corrected to about 126,000 synthesized and 148,000 placed cells at ``LANES`` = 8, with 21 SRAMs and about 2.0 mm2 of cells, within the ceiling of 210,000. Eight lanes is also the only count with the 21 SRAMs and the planned merge rate. The figures of both counts are in the run record *Rebuilt expander and the lane count for release 2.0*.

Release 2.1
-----------

Release 2.1 adds the bitmap polarity (``CTRL.NEGATIVE``) to release 2.0. The imager exposes inner and outer layers in opposite polarities (print-and-etch and pattern plating on the same negative dry film), so the controller must be able to ask for the complement of a frame's bitmap. The host could draw the complement itself, with one dark record over the whole frame and the polarity of every record swapped. A line of 64 spans would then need 65, the lanes would drop one, and every band would pay for the extra record.

The change is a functional ECO on release 2.0's routed database, and release 2.1 builds from its commit, fbe62a3. Release 3.0 carries the function in its RTL (see Release 3.0).

- Release 2.0's RTL and scripts stay as they are, so make still builds release 2.0's database.
- The RTL and test changes are patches in ``eco/polarity/``, which make applies to a copy of the sources under the build folder.
- A script on release 2.0's repaired database makes the change by query. It adds the new registers as scan flops, the XOR gates of the complement, buffers for the flag's fanout and the read-data gates of ``CTRL`` bit 2 and the new version, in free sites beside their loads, and moves no cell of the starting layout.
- Incremental routing, repair of the new nets, extraction and GDS follow.

Synthesis folded the ``ID`` value into the read-data logic and left no tie cells for it. The new version is therefore a change of the read-data logic of bits 9:8 at address 0. Ports, pins and outline are those of release 2.0, so the LEF does not change.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

We make each new register of the flag's path as the twin of a register of release 2.0 whose next state has the same function once the flag's nets replace the frame-last flag's or the band count's: the intake's and the dispatcher's band counts, the message's frame-last bit, its copies in lane 0's queue and edge pipeline, its build and expanding buffers, the fetch's register of lane 0's frame-last flag, the expander's first-line flags and the readout's first-beat flags. Each gate of the model's cone that reads a replaced net, directly or through other gates, is copied beside the original. The enables and the rest of the cone are shared. The read-line and previous-line multiplexers, the readout's select stage and the message register are built by hand on the hold gates of the registers beside them. The new read data is the old next state with the accepted read of ``CTRL`` or ``ID`` forced in, so the register file's gates are not rebuilt.

Each new register is the scan flop of its model, takes its model's scan enable and enters the chain just ahead of it. It takes its model's clock leaf and reset net where they drive fewer than eight pins. Otherwise it takes the nearest leaf and reset net at the same depth of the same tree with room, and stands beside that leaf's sinks, so that its clock arrives as the leaf's other sinks do and its data wires stretch instead. Gates that read nets of release 2.0 stand beside those nets' drivers.

A new cell takes the nearest run of fillers in its own domain's rows, and the rest of a filler it covers is filled again, so no cell of release 2.0 moves. Repair in the change's stage works on the new nets and on the nets whose pins the change altered, with every other cell and net held and every cell locked in place. A second stage then repairs the routed change on sign-off's extraction of it, as release 2.0's routed repair does, by buffers alone with every cell locked: routing round the new cells lengthened some of the prefix's nets (*Epidote-RIP runs*, The polarity ECO on the layout of release 2.0).

The cells added are bounded at 430, fillers aside as sign-off counts them:

- The change itself has 191 cells: 24 registers, 128 XOR gates, 18 buffers in a two-level tree that drives the XOR gates eight apiece, 11 read-data gates, 7 gates of the line, readout and message flags, the inverter of the band count's polarity and the two delay cells of ``rst_n`` at the reset synchronizers.
- Copies of the models' cones: two gates (the hold gate and its inverter) for each of the 20 registers made as twins, and up to 20 repeaters on the message's path from the dispatcher to lane 0, 60 in all.
- Repair of the new nets: one cell for each of about 50 nets that run far, the data and scan nets of the 23 switched registers that stand away from their models and the flag's path to the intake.
- Repair of the routed change: at most one buffer for each of the 128 bits of the output stage, whose paths the XOR lengthens.

Layout L41 added 337 cells (286 in the change's stage, 51 in the repair), and sign-off's frozen check holds ports, pins, pin order, outline and placement to L40 (run S16).

Release 3.0
-----------

Release 3.0 is a new base layout. It carries release 2.1's function in the RTL and spare cells in the layout, so that the next functional fix can be made in the metal and via masks alone. Release 2.1's change took 419 filler sites in the base layers, so a fix of that kind after tapeout would cost a full mask set, and its 23 new switched registers stood 108 to 931 um from their logic for want of clock leaves with room.

Sources
~~~~~~~

- The RTL, the model, the bench and the tests are release 2.1's: the released polarity patches are applied to them at commit c3a02d2, which is the RTL freeze of release 3.0. Its reason is the released 2.1 function. ``ID`` still reads version 2, since the function does not change.
- The two faulty variants of the polarity (the complement at the output register's input, and the flag without its pipeline) are faults of the sign-off configuration, as patches on this RTL, and each fails the bench.
- The ECO's patches, stages and configuration have left the tree. Release 2.1 builds from commit fbe62a3 and release 2.0 from commit 1112ab8.
- Spare cells are added in the layout, like scan, and never in the RTL.
- Release 2.1's ECO stage held the delay cells that mended ``rst_n``'s hold in ``shift``. The flow now does this itself. The shift repair of the routed layout loads the kit's cell views beside the platform's and gives ``rst_n``'s paths into both reset synchronizers' first stages the data inputs' hold margin of 0.1 ns, and the read-back of the hand-off netlist fails if either path misses hold in ``shift``.

Cluster
~~~~~~~

A cluster is one fixed mix of kit cells, chosen from the changes that a block like this sees after tapeout. Release 2.1's change was of that kind: registers, XOR gates, read-data and enable gates, buffers and a hold delay.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register, the design's scan flop with reset
   * - ``sg13g2_inv_1``
     - 2
     - inversion, polarity of an enable
   * - ``sg13g2_buf_2``
     - 1
     - a repeater or a split load
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - enables, read-data gates, a clamp (AND2 on always-on rows)
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a conditional complement, a compare
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``
     - 1 each
     - small and-or logic
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold fix
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 each
     - the inputs of the other 16

The cluster is 20 cells and 299 um2, 79 um of row in four rows. Its 30 tied input pins hang on its four ties, eight, seven, eight and seven pins, with both flops' ``D`` on a tie-low. The tie nets are held from repair like the SRAMs' ties, so repair neither gives each pin a tie of its own nor merges them, and no tie drives more than the fanout limit of eight (DR-31). Every spare is named ``spare_<cluster>_<role>``, for example ``spare_sw12_xor2``, and the gates and ties are held from removal and resizing by every repair.

The spare flops are ordinary members of their domain:

- Their clock pins are sinks of their domain's tree: the switched tree behind the core clock gate, the always-on ``clk`` tree, or the ``reg_clk`` tree. The tree builder hangs them on its leaves like any register.
- Their reset pins are on the reset net of their domain and clock: the core reset (under the core reset tree, which hangs them on its leaves), the ``clk`` synchronizer's output, or the ``reg_clk`` synchronizer's output. A used spare flop is therefore known after reset, and a fix that uses one adds no clock or reset sink.
- They stand in their domain's scan chains, which the flow draws after placement, so a fix that uses one keeps every chain whole and its length unchanged.

Sites
~~~~~

Every register must have a cluster of its own domain whose flops are on its own clock within 300 um along rows and columns. The sites are found by query from the floorplan, and every cluster is moved to the nearest open rows of its domain that are free of macros, halos, blockages and the SRAM read registers, on legal sites, where it is held from the start.

- Switched clusters stand on a staggered grid over each half of the die beside the always-on channel (3,113 um wide and 922 um high): 8 columns 389 um apart and 4 rows 231 um apart, every other row shifted by half a column, so neighbours stand about 300 um apart. On open rows the grid alone leaves the die's corners 310 um from its nearest site, and moving sites off the macros takes some clusters up to 99 um away. Every sampled point of the open switched rows must therefore lie within 270 um of a cluster's centre, which leaves 30 um for a flop's place in its cluster and a register's in its row, and the open rows beyond it get clusters of their own, each where it covers most of them. The grid gives 68 clusters and that rule 13 more.
- Always-on registers stand only over the bus stages' stretch of the channel, in the north-east box and, in a fix, beside the output stage's clamps on the east strip (DR-30). The stages are held between 1,142.6 and 1,980.3 um from the die's west edge, so three clusters stand near 1,282, 1,561 and 1,841 um, 279 um apart, where no stage flop is more than 140 um along and 113 um across the channel from a cluster's site. The strip has one cluster at its middle. The box, 238 by 151 um, has two, with flops on ``clk`` in its west half and on ``reg_clk`` in its east half.

That is 81 switched and 6 always-on clusters, 1,740 cells and 26,046 um2 (0.026 mm2).

What the spares cost
~~~~~~~~~~~~~~~~~~~~

Figures from sign-off run S17 on layout L43 and its own checks:

.. list-table::
   :header-rows: 1

   * - Item
     - Cost
   * - cells
     - 1,740 of 149,391 placed cells (1.2%)
   * - area
     - 26,046 um2, 1.0% of the 2.617 mm2 of placed cells. The synthesized utilization in the frozen outline rises from 62.7% to 63.1% with the spares, within the floorplan's 63% and its tolerance, and the die-area goal stays
   * - clock sinks
     - 174 flops (162 on the switched tree, 10 on the always-on ``clk`` tree, 2 on ``reg_clk``) of 23,270 clock pins
   * - reset sinks
     - 162 of the 2,632 loads of the core reset tree, 10 on the ``clk`` synchronizer's output and 2 on the ``reg_clk`` one
   * - scan chains
     - 4 to 14 spare flops in each switched chain, whose lengths stay within 0.07% of each other (1,412 and 1,413 flops), 10 in the always-on ``clk`` chain (528 flops) and 2 in the ``reg_clk`` one (98)
   * - clock power
     - 59.5 mW of the 262.7 mW at the peak window, against 56.6 mW of 261.1 mW on release 2.1's L41. The trees were built anew, so the spares' own share is not separated from the rest of the change; their 174 clock pins are 0.75% of the sinks

Domains
~~~~~~~

An unused spare's output drives nothing by which its domain could be told, so a spare takes the domain of the rows it stands in, as fill does, in the flow's domain upkeep, in the domain and floorplan checks and in the UPF that the flow writes (DR-28). A spare AND2 on always-on rows with an input from ``iso_n`` (the clamps' enable, on any branch of its buffer tree and of its sense) counts as a clamp, so that a fix can clamp a new switched output with it. A switched spare is unknown after each power-up like the rest of the switched domain, and is blocked there by the scan enable's mux and the scan outputs' gates.

How a fix uses the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix works on the routed database of release 3.0. It picks spares near the change from the spare table, which the flow writes from the final layout (``doc/spares.csv``, with the hand-off views), moves their inputs from the ties to the new nets and their outputs onto the loads, removes the wires of every net whose pins changed, and routes them again incrementally. A spare flop keeps its clock, reset and chain, and takes ``D`` from the new logic. A freed tie input stays on its tie. A new output into the always-on domain passes a spare AND2 on always-on rows with ``iso_n`` as its other input. The spares hold fixes of tens of gates and a few registers in one region. A change of release 2.1's size (128 XOR gates at the output stage) remains a change of the base layers. For such a change, ``flow/filler_sites.tcl`` from release 2.1's ECO stays in the tree: it places a new cell on the nearest run of fillers in its domain's rows without moving any other cell. make does not call it in release 3.0.

Release 3.1
-----------

Release 3.1 (commit f09d2d1, layout L47, signed off by run S19, record *Release 3.1*) adds the interrupt bit ``BAND_LATE``, which is set while the readout waits between two bands of a frame, and ``ID`` reads version 3. Its rules are given in *Epidote-RIP interface*, Band lateness. It is the first fix made with the spares of release 3.0, as a change of the metal and via masks of release 3.0's final layout (L43), with no cell added, removed, moved or resized.

RTL change
~~~~~~~~~~

The expander derives the wait from its readout (see Expander). The readout drops ``read_active`` at the end of a line when the next line may not start yet or a drain is requested, and a band's first line may start only once every lane has held the band for 8 cycles. Two registers are added beside it:

- ``read_in_frame`` takes ``!line_frame_end[read_line]`` at each line end, so it is 1 once the readout has finished a line that is not its frame's last. The core reset and a drain request clear it. A drain that ends without a core reset (``CTRL.POWER`` set again during DRAIN) lets the readout restart after an idle cycle, which would otherwise be taken for a wait.
- ``band_wait_now`` is ``!read_active && !drain_req && read_in_frame``. ``band_wait_last`` is its copy one ``clk`` cycle late, and the wait that leaves the core, ``band_wait``, is the OR of the two.

The stretch is needed because a wait can last a single ``clk`` cycle, when the band becomes ready at the edge where the last line of the band before ends, and ``reg_clk`` samples only every other ``clk`` edge. Without it a register edge can miss such a wait (DR-32). Stretched to two cycles, every wait spans a ``reg_clk`` edge. The stretch is made in the switched domain beside the readout, so the wait is already two cycles long where it crosses.

``band_wait`` leaves ``u_core`` and passes a clamp of its own in ``u_aon``, one AND with ``iso_n``, which stands beside the register logic that reads it. Like the core's other status it is a level, and its path into ``reg_clk`` is an ordinary path of one ``clk`` period (see Clocks and resets). ``rip_regs`` masks it as it masks the core's other flags, with the core reset's release and ``pwr_rail_good`` at the port, and sets ``IRQ_STATUS`` bit 5 from that level at every ``reg_clk`` edge. Bit 5 joins the clear by writing 1, ``IRQ_ENABLE``, the OR into ``reg_irq`` and the read data, and the version field of ``ID`` becomes 3.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's notes planned an incremental route of the changed nets in the flow (see How a fix uses the spares). That route does not hold the other nets (DR-35), so the changed nets are routed in a session of their own.

- Release 3.0's RTL and scripts stay as they are, so make still builds release 3.0's layout.
- The RTL, model, bench and test changes are patches in ``eco/band_late/``, which make applies in that order to a copy of the sources under the build folder. The model changes only in the ``ID`` version, and the bench predicts the bit from the stream it watches.
- The edit works on release 3.0's final database by query. Each tap on a net of release 3.0 is found from the register or port it belongs to, mostly by a walk from a register's ``D`` pin through named inputs of the cells that drive it, and the stage stops when a walk ends on a cell of another kind. Spare inputs move from their ties to the taps and to new nets, spare outputs get new nets, and the ``D`` pins of ``reg_irq``, ``reg_rdata[5]`` and ``reg_rdata[8]`` move to the new logic. No instance is added, removed, moved or resized. Every net that lost a pin loses its wire, since a stub to the old pin would stay. A net that only gained a pin keeps its wire and gets branches in the route. The stage lists the changed nets and the spare pins it used.
- The route reads the edit's DEF in a session of its own. Every other net becomes special wiring, with its wires and vias as special shapes, so the router can neither move nor reroute it. Only the changed nets are routed, held to Metal1 to Metal4 net by net. The design's layers still reach Metal5, since the router routes anew a net whose kept wire lies above the top layer, and four taps have Metal5 runs. Antennas are cured by metal bridges alone, and no diode is inserted.
- The routed nets' entries replace theirs in the edit's DEF, and the connections of each must agree. The same wiring is loaded into the edit's database, and the DEF that this database writes must equal the spliced DEF line for line, comments aside. make compares the two.
- The DEF comparison with release 3.0's final DEF lists the cells added, removed, resized and moved, whether the power grid changed, and each net whose connections or wiring differ, with the layers that its wiring takes. It fails on any changed cell, on a change of the power grid, on a removed net, and on more changed nets than the change's own.

The gate list
~~~~~~~~~~~~~

The change uses 30 spares of five clusters. Cluster sw40, on switched rows at about (2,524, 1,259) um beside the readout, forms the wait and its stretch. Its two flops stay on switched chain 13. The wait then runs about 1.2 mm to the north-east box in the switched domain, and the buffers of sw40, sw49 (2,719, 1,489) and sw58 (2,914, 1,720) repeat it, so that no leg is longer than about 430 um. It crosses through the AND2 of aon4 (2,930, 1,992) in the box, with ``iso_n`` from a leaf that also feeds the status clamps (DR-36). The register logic takes the rest of aon4 and aon5 (3,049, 1,992), whose two ``reg_clk`` flops are ``IRQ_STATUS[5]`` and ``IRQ_ENABLE[5]`` and stay on the always-on ``reg_clk`` chain.

A tap is named by its role and by where the edit finds it. The new nets are named ``band_late_*``, and only the end of each name is given.

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 44 22

   * - Cluster
     - Spare
     - Role
     - Reads
     - Drives
   * - sw40
     - ``inv0``
     - frame end, inverted
     - the frame-end flag of the line being read, two cells up from the ``D`` pin of ``select_frame_end``
     - ``frame_end_n``
   * - sw40
     - ``mux2``
     - ``read_in_frame`` held or taken at a line end
     - the line end (S), found from the ``D`` pin of ``read_line[0]``, ``read_in_frame`` (A0) and ``frame_end_n`` (A1)
     - ``in_frame_held``
   * - sw40
     - ``inv1``
     - the same, inverted
     - ``in_frame_held``
     - ``in_frame_held_n``
   * - sw40
     - ``aoi21``
     - next ``read_in_frame``, cleared by a drain
     - ``in_frame_held_n`` (A1) and the drain request (B1). Input A2 stays on its tie-high.
     - ``in_frame_next``
   * - sw40
     - ``dff0``
     - ``read_in_frame``
     - ``in_frame_next``
     - its ``Q`` net on chain 13
   * - sw40
     - ``nor2``
     - readout stopped
     - ``read_active``, the register's ``Q``, and the drain request, followed from the sequencer's ``drain_req`` register through its buffers to the net that reaches the readout
     - ``readout_stopped``
   * - sw40
     - ``and2``
     - wait
     - ``readout_stopped`` and ``read_in_frame``
     - ``wait_now``
   * - sw40
     - ``dff1``
     - wait one cycle late
     - ``wait_now``
     - its ``Q`` net on chain 13
   * - sw40
     - ``or2``
     - stretched wait
     - ``wait_now`` and the wait one cycle late
     - ``wait``
   * - sw40
     - ``buf``
     - repeater
     - ``wait``
     - ``wait_leg0``
   * - sw49
     - ``buf``
     - repeater
     - ``wait_leg0``
     - ``wait_leg1``
   * - sw58
     - ``buf``
     - repeater
     - ``wait_leg1``
     - ``wait_leg2``
   * - aon4
     - ``and2``
     - clamp
     - ``wait_leg2`` (A) and ``iso_n`` (B), the leaf with room nearest the spare of those that feed the status clamps
     - ``wait_clamped``
   * - aon4
     - ``nand2``
     - clear of bit 5, inverted
     - the write strobe of ``IRQ_STATUS``, found from the ``D`` pin of ``IRQ_STATUS[4]``, and ``reg_wdata[5]`` after its input cell
     - ``clear_n``
   * - aon4
     - ``aoi21``
     - next ``IRQ_STATUS[5]``, inverted
     - ``IRQ_STATUS[5]`` (A1), ``clear_n`` (A2) and ``set`` (B1)
     - ``status_next_n``
   * - aon4
     - ``inv0``
     - next ``IRQ_STATUS[5]``
     - ``status_next_n``
     - ``status_next``
   * - aon4
     - ``nand3``
     - read of ``IRQ_ENABLE[5]``, inverted
     - the word decode of ``IRQ_ENABLE``, which the read gate of bit 4 pairs with ``IRQ_ENABLE[4]``, and ``IRQ_ENABLE[5]``. Input C stays on its tie-high.
     - ``enable_read_n``
   * - aon4
     - ``mux2``
     - next read data, bit 5
     - the accepted read (S), the input of the inverter ahead of the ``D`` pin of ``reg_rdata[8]``, the old ``D`` net of ``reg_rdata[5]`` (A0) and ``read_5_any`` (A1)
     - ``read_5_next``, to ``reg_rdata[5]``
   * - aon4
     - ``inv1``
     - decode of ``ID``, inverted
     - the word decode of ``ID``, two cells up from the ``D`` pin of ``reg_rdata[9]``
     - ``decode_id_n``
   * - aon4
     - ``nor2``
     - read of ``ID`` bit 8
     - the accepted read's complement, the input of the inverter that drives the accepted read, and ``decode_id_n``
     - ``id_read``
   * - aon4
     - ``or2``
     - next read data, bit 8
     - the old ``D`` net of ``reg_rdata[8]`` and ``id_read``
     - ``read_8_next``, to ``reg_rdata[8]``
   * - aon5
     - ``and2``
     - set
     - ``wait_clamped`` and the core's valid level (core reset released and ``pwr_rail_good`` high at the port), the inverted copy with room nearest the spare of the NAND2 found from the ``D`` pin of ``IRQ_STATUS[1]``
     - ``set``
   * - aon5
     - ``dff0``
     - ``IRQ_STATUS[5]``
     - ``status_next``
     - its ``Q`` net on the ``reg_clk`` chain
   * - aon5
     - ``dff1``
     - ``IRQ_ENABLE[5]``
     - ``enable_next``
     - its ``Q`` net on the ``reg_clk`` chain
   * - aon5
     - ``mux2``
     - next ``IRQ_ENABLE[5]``
     - the write enable of ``IRQ_ENABLE`` (S), low on a write and found from the ``D`` pin of ``IRQ_ENABLE[4]``, ``reg_wdata[5]`` (A0) and ``IRQ_ENABLE[5]`` (A1)
     - ``enable_next``
   * - aon5
     - ``aoi21``
     - next ``reg_irq``, inverted
     - ``IRQ_STATUS[5]`` (A1), ``IRQ_ENABLE[5]`` (A2) and the old ``D`` net of ``reg_irq`` (B1)
     - ``irq_next_n``
   * - aon5
     - ``inv0``
     - next ``reg_irq``
     - ``irq_next_n``
     - ``irq_next``, to ``reg_irq``
   * - aon5
     - ``nand2``
     - read of ``IRQ_STATUS[5]``, inverted
     - the word decode of ``IRQ_STATUS``, which the read gate of bit 4 pairs with ``IRQ_STATUS[4]``, and ``IRQ_STATUS[5]``
     - ``status_read_n``
   * - aon5
     - ``inv1``
     - old read data, bit 5, inverted
     - the old ``D`` net of ``reg_rdata[5]``
     - ``read_5_old_n``
   * - aon5
     - ``nand3``
     - OR of the three reads of bit 5
     - ``status_read_n``, ``enable_read_n`` and ``read_5_old_n``
     - ``read_5_any``

The register file's read-data gates are not rebuilt. The new read data of bit 5 is the old next state with both new reads ORed in on an accepted read, and bit 8 is forced to 1 on an accepted read of ``ID``, which turns version 2 into 3. The OR2 of aon5 is left unused, because in the first route the clock wire held over its output pin left the router no way in. The OR of the old read value with both new reads is therefore aon5's NAND3 of their complements.

The change's own nets are 60:

- 26 new nets, the outputs of the 26 spares other than the flops,
- 14 taps on nets of release 3.0, which gain a spare input: the frame-end flag, the line end, ``read_active``, the drain request, ``iso_n``, the core's valid level, the write strobe of ``IRQ_STATUS``, the write enable of ``IRQ_ENABLE``, ``reg_wdata[5]``, the decodes of ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``ID``, and the accepted read and its complement,
- the old ``D`` nets of ``reg_irq``, ``reg_rdata[5]`` and ``reg_rdata[8]``, which lose their register and feed the new logic,
- the ``Q`` nets of the four used flops, which stay on their scan chains and gain logic loads,
- 13 tie nets of the used clusters, which lose pins: four each of aon4 and aon5, three of sw40, whose second tie-high feeds no used pin, and one each of sw49 and sw58.

The change may reroute no other net, so 60 is the bound on nets rerouted. Of the 34 existing nets, the 18 that only gain a pin (the taps and the flops' ``Q`` nets) keep their wire and get branches, and the 16 that lose one (the ties and the old ``D`` nets) are routed anew.

The masks that the change alters are Metal1 to Metal4 and Via1 to Via3, and Metal5 and Via4 at two points. The router taps the drain request and ``reg_wdata[5]`` from their kept Metal5 runs, with one Via4 each, and the via's pads count on Metal5. Holding those nets to Metal1 to Metal4 and taking the capacity off Metal5 in global routing left the two taps in place, and routing every changed net anew took four taps off Metal5 altogether (15 shapes and 10 cuts, layout L45 in record *Band lateness ECO on release 3.0's layout*). TopMetal1, TopMetal2 and their vias, which carry only the grid, and every base layer are held, and sign-off's frozen check holds them. The DEF comparison of the change (layout L47) with release 3.0's final DEF finds 60 changed nets, 26 of them new, no cell added, removed, resized or moved, the power grid unchanged, and the changed masks above, with wires joined along their lines and each via counted on its cut and both pads.

Release 3.2
-----------

Release 3.2 mends three faults of release 3.1 at the ports and is a new layout, built by the flow from synthesis up in release 3.0's floorplan, with the band lateness of release 3.1 in the RTL. The register bits and ``ID`` are release 3.1's, and *Epidote-RIP interface* gives the behaviour. The faults are DR-37 to DR-39 of *Epidote-RIP design review*.

- Write channels. ``rip_regs`` takes each write channel when its valid and ready are 1 and holds a channel that comes alone, the address in ``aw_index_held`` (10 bits) or the data in ``w_data_held`` (bits 7:0, the only bits any register stores) and ``w_strobe_held``, with its ready at 0, until the other channel is taken. The write is accepted at that edge. The readies are ``reg_rst_n``, ``reg_bvalid`` and the held flags, all registers or the reset port, so no path runs from a valid to a ready. The holding registers are 21 flops on ``reg_clk`` in the always-on register file, and the three edge detectors of the old flags are gone.
- Events. An abort (``in_abort``), a frame's first record dropped for a full store and a lane's first dropped span of a frame are one-cycle pulses from registers. The lanes' pulses are ORed through one register at each level of the span overflow tree. ``rip_core`` stretches each of the three by one ``clk`` cycle, as it does the band wait, and ``rip_regs`` sets the bit at every ``reg_clk`` edge at which the pulse is 1. Since ``reg_clk`` samples every other ``clk`` edge, a two-cycle pulse is seen at exactly one edge, and no level has to fall between two events. The span overflow level stays for ``OVERFLOW_LINE``.
- Rendering. ``rip_core`` counts the frames between the intake's ``frame_end`` (the frame's last beat taken) and the expander's ``frame_sent`` (its last bitmap beat accepted, registered once), in four bits, and ``STATUS`` bit 5 is 1 while the count is not 0. A frame in flight holds the record store, a lane buffer or one of the expander's open frames, at most six frames in all, so the count cannot wrap.

The layout is made by the same scripts as release 3.0's (L50, record *Release 3.2*). The outline, the pins and their shapes and the SRAMs' places are L43's, and the spare clusters are placed anew by the same rules, so the full set of 1,740 spares is unused again. The routed repair keeps a hold margin of 0.05 ns, and 0.1 ns more at the clock pins of the intake's stage-1 registers, whose clock branch arrives late at the fast corner and which missed hold by 0.024 ns with the kit's cell views when the repair kept 0.01 ns (L48).

Release 3.1's metal-only change stays in ``eco/band_late`` and ``flow/band_late*.tcl``, with its checks, and runs at commit f09d2d1. Release 3.2 needs none of it.
