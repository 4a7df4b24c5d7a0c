Epidote-RIP interface
=====================

Epidote-RIP takes trapezoid records on an AXI4-Stream and sends the rendered bitmap, one 8,192-pixel line at a time, on a second AXI4-Stream, as drawn or as its complement. A register port on AXI4-Lite sets it up, reports its status and sequences the switched supply. A neighbor's 256-bit bus passes through two always-on pipeline stages. This page gives what can be seen at the ports and registers of release 3.2, fully enough to verify the block from it. The register bits of earlier releases, and how software tells them apart, are given under Registers.

``LANES`` is a parameter, 4 or 8. A band is ``4 * LANES`` lines, a frame is up to 256 bands, and every frame line is 8,192 pixels wide.

Ports
-----

The object, bitmap and bus ports and ``rst_n`` belong to ``clk``. The register port, the power control and ``reg_rst_n`` belong to ``reg_clk``. The scan ports belong to the shift clock, which is ``clk`` and ``reg_clk`` run at 25 MHz. The two clocks come from one source, ``reg_clk`` is ``clk`` divided by two, and their rising edges are aligned.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 155 MHz core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - reset of the clk domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 77.5 MHz register clock
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - reset of the reg_clk domain, active low
   * - ``obj_tdata``, ``obj_tvalid``, ``obj_tready``, ``obj_tlast``, ``obj_tuser``
     - in, in, out, in, in
     - 64, 1, 1, 1, 1
     - clk
     - object stream (records)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tready``, ``pix_tlast``, ``pix_tuser``
     - out, out, in, out, out
     - 128, 1, 1, 1, 1
     - clk
     - bitmap stream
   * - ``bus_in_data``, ``bus_in_valid``
     - in
     - 256, 1
     - clk
     - neighbor bus from the west
   * - ``bus_out_data``, ``bus_out_valid``
     - out
     - 256, 1
     - clk
     - neighbor bus to the east, two cycles later
   * - ``reg_aw*``, ``reg_w*``, ``reg_b*``, ``reg_ar*``, ``reg_r*``
     - 
     - 
     - reg_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - interrupt, active high, from a register
   * - ``pwr_rail_on``
     - out
     - 1
     - reg_clk
     - request for the switched rail
   * - ``pwr_rail_good``
     - in
     - 1
     - reg_clk
     - switched rail within tolerance
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - shift clock
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - shift clock
     - scan chains

In functional use ``test_mode`` and ``scan_en`` are 0. ``scan_out[15:0]`` then read 0, since each switched chain leaves through a gate with ``test_mode``, and ``scan_out[16]`` and ``scan_out[17]`` show the last register of the always-on chains and carry no meaning.

Object stream
-------------

A frame is a sequence of records, each of two 64-bit beats. ``obj_tuser`` is set on the first beat of a frame and ``obj_tlast`` on the second beat of its last record. Records are applied in the order in which they arrive (file order).

Record layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Format
   * - 0
     - 12:0
     - ``first_line``
     - unsigned
   * - 0
     - 25:13
     - ``last_line``
     - unsigned
   * - 0
     - 26
     - ``dark``
     - 1 dark, 0 clear
   * - 0
     - 48:27
     - ``slope_left``
     - signed, see below
   * - 0
     - 63:49
     - reserved
     - ignored
   * - 1
     - 20:0
     - ``x_left``
     - unsigned 13.8, at ``first_line``
   * - 1
     - 41:21
     - ``x_right``
     - unsigned 13.8, at ``first_line``
   * - 1
     - 63:42
     - ``slope_right``
     - signed, see below

The slopes are signed 22-bit numbers in pixels per line with ``8 + s`` fraction bits, where ``s = floor(log2(last_line - first_line))``, and ``s = 0`` when the record is one line high. Scaling the slope by the record's height keeps the error of a long edge below 0.01 pixel, where a fixed 8-bit fraction would put an edge of 8,000 lines up to 16 pixels off. The host chooses the slope of an edge from its two end points with that scale.

Pixel rule
~~~~~~~~~~

On line ``y``, for ``first_line <= y <= last_line``, with ``d = y - first_line`` and all values in units of 1/256 pixel:

- ``XL = x_left + ((slope_left * d) >>> s)`` and ``XR = x_right + ((slope_right * d) >>> s)``, where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and the product is exact.
- Pixel ``p`` is inside the record when its center lies in ``[XL, XR)``, that is ``XL <= 256 * p + 128 < XR``.
- The span is therefore ``start = (XL + 127) >>> 8`` and ``end = (XR + 127) >>> 8``, each clamped to 0 to 8,192. The span is empty when ``start >= end``.

A dark record adds its span to the line (union), and a clear record removes it (subtraction). A record whose ``last_line`` is below its ``first_line`` draws nothing. A record whose ``last_line`` is below its ``first_line``, or whose ``first_line`` lies beyond the frame's last line, is dropped at intake. It is not stored and not counted in ``RECORD_COUNT``. Lines beyond the frame are not drawn.

Frames and errors
~~~~~~~~~~~~~~~~~

- After any reset of the core, and after a frame's ``obj_tlast``, the intake drops beats until one with ``obj_tuser`` set, and counts each in ``DROPPED_BEATS``.
- A beat with ``obj_tuser`` set always starts a new frame. If it arrives while a frame is open (before its ``obj_tlast``), the open frame is dropped, nothing of it is drawn, and ``FRAME_ABORT`` is set.
- ``obj_tlast`` on the first beat of a record ends the frame. The half record is dropped, ``FRAME_ABORT`` is set, and the frame's complete records are drawn.
- The record store holds 512 records. Beyond that, ``RECORD_OVERFLOW`` is set and further records of the frame are taken and dropped, so the stream never stalls for good. The frame is drawn from its first 512 stored records.
- A frame starts rendering once its last record has arrived. The next frame's first beat is accepted once the previous frame's last band has been read out of the record store, which is before that band has finished streaming.

``obj_tready`` is 0 while the core is in reset or clamped, while ``CTRL.ENABLE`` is 0, while a complete frame waits for the record store, during a drain for power-down, and for one cycle after each record while the intake links it into its band. ``ENABLE`` and the drain request reach the intake's registered ready at the ``clk`` edge after the ``reg_clk`` edge that changes them, so one more beat can be taken at that edge.

Bitmap stream
-------------

Every frame sends all its lines in order, ``(FRAME_BANDS + 1) * 4 * LANES`` lines, including blank ones. Each line is 64 beats. Pixel ``128 * k + i`` of a line is bit ``i`` of beat ``k``, and a lit pixel is 1 in a positive frame. ``pix_tlast`` is set on the last beat of every line and ``pix_tuser`` on the first beat of a frame. The stream keeps to AXI4-Stream: once ``pix_tvalid`` is 1 it stays 1, with the same data, until ``pix_tready`` is 1.

Negative frames
~~~~~~~~~~~~~~~

A frame taken with ``CTRL.NEGATIVE`` at 1 is negative. Every pixel of every one of its lines is sent complemented, so a lit pixel is 0 and a blank line comes out as 64 beats of all ones. ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, the line order and the throughput are the same as for a positive frame. The polarity belongs to the frame, so no frame is sent in two polarities, and a frame that streams while the next one is received keeps its own.

Line order and spans
~~~~~~~~~~~~~~~~~~~~

Within a line, the stored list is kept sorted by start, with no two spans overlapping or touching, so a union joins spans that touch. A line holds 64 spans. When a merge would leave 65, the span with the highest start is dropped and ``SPAN_OVERFLOW`` is set. ``OVERFLOW_LINE`` holds the lowest line of the frame on which that happened.

Throughput
~~~~~~~~~~

With ``pix_tready`` held high, every line of every frame takes exactly 64 cycles from its first beat to its last, whatever its span list, and there is no idle cycle between the lines of a band.

Building is the slower side on a dense frame. A record costs a lane ``n + 4`` cycles on each of its lines on which it has a non-empty span, where ``n`` is the number of spans stored on that line before the merge, and one cycle on each of its other lines. The band's closing marker costs two cycles. The dispatcher sends each record to all lanes at once, and only while every lane's queue of four records has room, so no lane runs more than four records ahead of the slowest. A band therefore takes at least the largest of the lanes' own sums of those costs, and at most the sum over its records of each record's largest lane cost. The two bounds agree for records that cover every lane. A band comes near the upper bound when one lane's costly records arrive in runs of more than four, because the other lanes then wait for that lane.

Beyond the lanes' costs a band has a fixed overhead. When the dispatcher is free, the lanes start a frame's first band 24 cycles after the frame's last object beat is taken. A band that the stream waits for has its first beat taken 17 cycles after the last lane takes the band's closing marker, or ``m + 15`` cycles after lane 0 takes it if that is later, where ``m`` is the number of spans on the band's first line, which is lane 0's. A one-band frame therefore sends its first beat 39 to 101 cycles plus the build time after its last object beat, the most with 64 spans on its first line. Between two bands of a frame the stream has no idle cycle when every lane has taken the next band's marker at least 16 cycles before the ``clk`` edge that takes the last beat of the band ahead, and lane 0 at least ``m + 14`` cycles before it.

.. list-table:: One band at ``LANES`` = 8 and ``FRAME_BANDS`` = 0 with ``pix_tready`` high, in cycles
   :header-rows: 1

   * - Records
     - Order
     - Slowest lane's own sum
     - Sum of each record's largest lane cost
     - Last object beat to first beat
   * - 192, one line high and 2 pixels wide at x = 8i for record ``i``, 24 on each of lines 0 to 7
     - line by line, all of line 0 first
     - 1,118
     - 3,554
     - 3,467
   * - the same 192
     - lines 0 to 7 in turn
     - 1,118
     - 3,554
     - 1,268
   * - 64, each over all 32 lines with the same span
     - any
     - 1,278
     - 1,278
     - 1,317
   * - 64, each over all 32 lines with a span of its own
     - any
     - 9,090
     - 9,090
     - 9,191

The bench reports ``line_cycles`` (the most cycles from the first to the last beat of any line with ``pix_tready`` high) and ``band_cycles`` (the mean cycles per band over the workload).

Neighbor bus
------------

``bus_out_data`` and ``bus_out_valid`` equal ``bus_in_data`` and ``bus_in_valid`` two ``clk`` cycles earlier. The bus stages are always on: power-down, power-up and ``reg_rst_n`` don't disturb them. ``rst_n`` clears the two valid bits, and the data bits keep passing. ``bus_out_valid`` is therefore 0 from the second rising ``clk`` edge after ``rst_n`` falls until the fourth rising edge after it rises, when the first beat taken after the reset comes out.

Register port
-------------

The register port is an AXI4-Lite slave on ``reg_clk`` with one transfer of each kind outstanding. Each write channel is taken at a ``reg_clk`` edge at which its valid and its ready are both 1. A channel taken alone is held, with its ready at 0, until the other channel is taken. The write is accepted at the edge that takes the second channel, or both at once, and answered on B in the next cycle. It uses the address, data and strobes as they stood at the edge that took each channel, so a held channel's values count whatever the port shows later. No channel is taken while a response waits. The readies come from registers, so an idle port offers both. Reads are accepted when no read response waits, and answered in the next cycle. A read returns each value as it stands before the ``reg_clk`` edge that accepts it. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. Writes honour ``reg_wstrb`` byte by byte.

A read of an unmapped address returns 0 with SLVERR (2'b10). A write to an unmapped address or to a read-only register has no effect and returns SLVERR. Every other response is OKAY.

A write and a read accepted at the same ``reg_clk`` edge are independent. If they hit the same register, the read returns the value from before the write. A write counts from the edge that accepts it, so a read accepted while one of its channels is held returns the old value too.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5249_03LL
     - 31:16 0x5249, 15:8 version (3 for releases 3.1 and 3.2, 2 for releases 2.1 and 3.0, 1 for release 2.0), 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``POWER`` (1 requests the switched domain on), 1 ``ENABLE`` (1 accepts frames), 2 ``NEGATIVE`` (1 sends frames complemented)
   * - 0x008
     - ``FRAME_BANDS``
     - RW
     - 0xFF
     - 7:0 bands per frame minus one
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 2:0 power state, 4 core idle (no line in flight, the idle that ends a drain), 5 rendering (1 while any frame has had its last object beat taken and has not yet sent its last beat), 6 ``pwr_rail_good`` as sampled
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``FRAME_DONE``, 1 ``RECORD_OVERFLOW``, 2 ``SPAN_OVERFLOW``, 3 ``FRAME_ABORT``, 4 ``SUPPLY_FAULT``, 5 ``BAND_LATE``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x018
     - ``OVERFLOW_LINE``
     - RO
     - 0
     - 12:0 lowest line of the frame with a span overflow, 31 valid
   * - 0x01C
     - ``DROPPED_BEATS``
     - RO
     - 0
     - 15:0 beats dropped while waiting for ``obj_tuser``, saturating
   * - 0x020
     - ``FRAME_COUNT``
     - RO
     - 0
     - 15:0 frames whose last line has been sent, wrapping
   * - 0x024
     - ``RECORD_COUNT``
     - RO
     - 0
     - 9:0 records stored for the frame being received or rendered, kept until the next frame's first beat

Bits that the table does not name read 0 and ignore writes.

At eight lanes ``ID`` reads 0x5249_0308 in releases 3.1 and 3.2 and 0x5249_0208 in releases 2.1 and 3.0. The version field lets software tell which bits a block has. Version 2 has ``CTRL.NEGATIVE``, and version 3 has ``BAND_LATE`` as well. The version stays 2 in release 3.0, whose function is release 2.1's, and 3 in release 3.2, whose bits are release 3.1's. Release 2.0 has no ``NEGATIVE`` bit, reads ``CTRL`` bit 2 as 0 and sends every frame positive. Releases 2.1 and 3.0 have no ``BAND_LATE``. They read bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` as 0 and ignore a write to it.

``FRAME_BANDS`` and ``LANES`` fix the frame height. ``FRAME_BANDS`` and ``CTRL.NEGATIVE`` are frame settings, which the intake takes at the frame's first beat. A change of either takes effect at the next frame's first beat (see Order where requests meet), so a write in mid-frame changes only frames whose first beat comes later.

The read-only values that come from the switched domain (``STATUS`` bits 4 and 5, ``OVERFLOW_LINE``, ``DROPPED_BEATS``, ``FRAME_COUNT``, ``RECORD_COUNT``) read 0 while the domain is clamped or in reset. ``OVERFLOW_LINE``, bit 31 included, holds until the lanes start the next frame's first band. Each of the core's events sets its ``IRQ_STATUS`` bit at one ``reg_clk`` edge, even where the previous frame set the bit too or software cleared it in between. ``RECORD_OVERFLOW`` is set by each frame's first record that is dropped for a full store, ``SPAN_OVERFLOW`` by each lane's first dropped span of a frame, and ``FRAME_ABORT`` by each abort (a frame dropped by ``obj_tuser``, a frame ended with a half record, or a single beat with ``obj_tuser`` and ``obj_tlast``). ``FRAME_DONE`` is set whenever ``FRAME_COUNT`` changes to a value other than 0, ``SUPPLY_FAULT`` by the sequencer, and ``BAND_LATE`` at every ``reg_clk`` edge at which the stream waits between two bands (see Band lateness). Writing 1 clears a bit, and a set in the same cycle wins over the clear. ``reg_irq`` is 1 one cycle after ``IRQ_STATUS & IRQ_ENABLE`` is non-zero.

The table gives when a port event reaches the registers. It counts from the ``clk`` edge ``k`` that takes the beat, and names the first ``reg_clk`` edge at or after ``k + 1`` or ``k + 2``, which is that edge or the next ``clk`` edge. A read accepted at that edge returns the new value, and a flag is set at that edge, so every value reaches the register port within three ``clk`` cycles of its beat.

.. list-table::
   :header-rows: 1

   * - Value
     - Beat taken at ``k``
     - First ``reg_clk`` edge from
   * - ``DROPPED_BEATS``
     - a dropped beat
     - ``k + 2``
   * - ``RECORD_COUNT``
     - the second beat of a stored record, or the next frame's first beat, which clears it
     - ``k + 2``
   * - ``FRAME_COUNT`` and ``FRAME_DONE``
     - a frame's last beat on the bitmap stream
     - ``k + 1``
   * - ``STATUS`` bit 5, rise
     - a frame's last object beat
     - ``k + 2``
   * - ``STATUS`` bit 5, fall
     - the last beat of the last frame in flight on the bitmap stream
     - ``k + 2``
   * - ``STATUS`` bit 4, rise
     - the last beat on the bitmap stream before it stops
     - ``k + 2``
   * - ``FRAME_ABORT``
     - the beat that aborts the frame
     - ``k + 2``
   * - ``RECORD_OVERFLOW``
     - the second beat of the frame's first record that finds the store full
     - ``k + 2``
   * - ``BAND_LATE``
     - beat 58 of a band's last line, with the next band not ready (see Band lateness)
     - ``k + 1``

``STATUS`` bit 4 falls when the readout starts again, four ``clk`` edges before ``pix_tvalid`` rises. Between two bands it is therefore 1 only while the stream pauses for six cycles or more. ``SPAN_OVERFLOW`` follows no beat. It is set at the ``reg_clk`` edge from which ``OVERFLOW_LINE`` reads bit 31 set.

Band lateness
~~~~~~~~~~~~~

``BAND_LATE`` records that the stream waited for a band. It is set at every ``reg_clk`` edge at which the readout idles between two bands of one frame. The readout reads each line from the lanes and builds its beats five cycles ahead of ``pix_tdata`` with ``pix_tready`` high, so it finishes a line at the ``clk`` edge that takes the line's beat 58. Under back-pressure it finishes the line in the first cycle in which beat 58 is on ``pix_tdata``, and it reads at most six beats beyond the last beat taken. The bit is set when all three hold:

- the readout is not reading a line,
- no drain for power-down is requested,
- the line that the readout last finished is not the last line of its frame, and no drain was requested since it finished.

A wait of a single ``clk`` cycle sets the bit. With ``pix_tready`` held high and no drain, a frame therefore sets it if and only if its stream has an idle cycle (``pix_tvalid`` at 0) between two of its bands. The bit follows the readout and not the lanes, because a lane that finishes a band shortly before it is due still leaves the stream idle for some cycles (*Epidote-RIP design review*, DR-33).

A frame whose lanes close a band later than the margin given in Throughput pauses before that band and sets the bit, and a frame whose lanes keep the margin leaves it clear. Back-pressure alone, a drain, a power-down and the gap between frames never set it. Neither does the wait for a frame's first band, and after a reset of the core nothing sets it until a line has been read. A drain request that reaches the core while beat 59 or an earlier beat of a band's last line is on ``pix_tdata`` keeps the bit clear (``pix_tready`` high). One that reaches it at beat 60 or later comes after a cycle of wait, which sets the bit when the next band is not ready. Under back-pressure the bit still follows the readout, so a wait between bands sets it even where stalled beats keep ``pix_tvalid`` at 1.

The set is a level, taken at each ``reg_clk`` edge, and it wins over a clear, so a clear written during a pause leaves the bit set. ``IRQ_ENABLE`` bit 5 takes the bit into ``reg_irq`` like the other bits. No set is taken while the switched domain is clamped, while the core is in reset, or at a ``reg_clk`` edge at which ``pwr_rail_good`` is low at the port, which covers the edge after a fall of ``pwr_rail_good`` before the clamps close.

Bit 5 of ``IRQ_STATUS`` and of ``IRQ_ENABLE`` is held in the always-on register file. Only ``reg_rst_n`` and a write of 1 clear ``IRQ_STATUS`` bit 5, and none of these events sets it:

.. list-table::
   :header-rows: 1

   * - Event
     - ``IRQ_STATUS`` bit 5
     - ``IRQ_ENABLE`` bit 5
   * - ``reg_rst_n``
     - cleared to 0
     - cleared to 0
   * - ``rst_n`` alone, core reset, drain for power-down, supply fault, power cycle of the switched domain
     - kept
     - kept
   * - write of 1 to ``IRQ_STATUS`` bit 5
     - cleared, unless set at the same edge
     - no effect

If ``CTRL.POWER`` is written to 1 again while the sequencer is in DRAIN, the drain ends without a core reset and the readout goes on with the frame after at least one idle ``clk`` cycle. That cycle never sets the bit, since the drain request cleared the readout's record of the line it last finished. If the drain stopped the readout at the end of a band and the next band is not ready when the drain ends, that wait is not recorded either. The next wait of the frame, after the readout has finished another line, is.

Power sequencing
----------------

The sequencer runs on ``reg_clk`` and every output it drives comes from a register.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - ``pwr_rail_on``
     - Clamps
     - Core clock
     - Core reset
     - Leaves when
   * - OFF
     - 0
     - 0
     - closed
     - stopped
     - asserted
     - ``POWER`` is 1 and ``pwr_rail_good`` was sampled 0 at a ``reg_clk`` edge after the one at which ``pwr_rail_on`` fell
   * - RAIL_UP
     - 1
     - 1
     - closed
     - stopped
     - asserted
     - ``pwr_rail_good`` is 1 (to RESET), or ``POWER`` is 0 (to OFF)
   * - RESET
     - 2
     - 1
     - closed
     - running
     - asserted
     - after 8 cycles
   * - UNCLAMP
     - 3
     - 1
     - open
     - running
     - asserted
     - after 1 cycle
   * - RUN
     - 4
     - 1
     - open
     - running
     - released
     - ``POWER`` is 0 (to DRAIN)
   * - DRAIN
     - 5
     - 1
     - open
     - running
     - released
     - the core reports idle (to DOWN), or ``POWER`` is 1 again (to RUN)
   * - DOWN
     - 6
     - 1
     - closed
     - running
     - asserted
     - after 4 cycles, to OFF

- In DRAIN the core stops taking records, finishes every line whose readout has begun through its ``pix_tlast``, and then reports idle with ``pix_tvalid`` at 0. That is the line it is sending and, when the drain request reaches the core during that line's last five beats (59 to 63), the next line as well, because the readout runs that far ahead of ``pix_tdata``. A transfer in progress is therefore never withdrawn by a commanded power-down. If ``pix_tready`` stays 0, the drain waits. A core held in reset by ``rst_n`` does not report idle, so a drain lasts until ``rst_n`` ends.
- A fall of ``pwr_rail_good`` in any state from RESET to DOWN, DOWN's last cycle included, is a supply fault. The clamps close and the sequencer goes to OFF at the next ``reg_clk`` edge, and ``SUPPLY_FAULT`` is set in ``IRQ_STATUS`` at the edge after. Switched outputs are not defined between the fall and the first edge. If ``POWER`` is still 1, the sequencer starts the power-up again once ``pwr_rail_good`` has been seen at 0.
- Where two exits meet at one edge, ``POWER`` at 0 wins in RAIL_UP, ``POWER`` at 1 wins in DRAIN, and a supply fault wins in every state from RESET to DOWN.
- OFF waits for ``pwr_rail_good`` to be seen at 0 before it raises ``pwr_rail_on`` again, so a quick power cycle cannot take a stale good from the previous power-on.
- The core's frame state does not survive a power cycle. After power-up the intake waits for ``obj_tuser`` again.

Resets
------

Each reset is synchronized on both edges by two registers of its own clock, so it takes effect, and ends, at clock edges. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Takes effect
     - Minimum length
   * - ``rst_n``
     - the core (intake, dispatch, lanes, expander) and the valid bits of the bus stages
     - at the second rising ``clk`` edge after the fall
     - 8 ``clk`` cycles
   * - ``reg_rst_n``
     - registers, interrupt, sequencer, which goes to OFF and closes the clamps at once
     - at the second rising ``reg_clk`` edge after the fall
     - 4 ``reg_clk`` cycles
   * - core reset (sequencer)
     - the core, as ``rst_n`` does, but not the bus stages
     - at the second rising ``clk`` edge after the sequencer asserts it
     - 8 ``reg_clk`` cycles (RESET state)

While its reset acts, no port takes a transfer: ``obj_tready``, ``pix_tvalid`` and ``bus_out_valid`` are 0 while the clk domain is in reset, and ``reg_awready``, ``reg_wready``, ``reg_arready``, ``reg_bvalid`` and ``reg_rvalid`` are 0 while the reg_clk domain is. The register port takes a transfer offered in the first cycle after its reset ends. ``obj_tready`` rises at the first rising ``clk`` edge after the core's reset ends, so an object beat offered in the first cycle is taken in the second. The minimum lengths cover the two synchronizer stages and the longest handshake behind each reset: a register access in flight is two ``reg_clk`` cycles, and a line in flight through the expander is flushed by the core reset in one cycle.

A reset of one domain alone leaves the other running. After ``rst_n`` alone, the register values and the power state stay as they were, and the core restarts from reset when ``rst_n`` ends, waiting for ``obj_tuser``. After ``reg_rst_n`` alone, ``CTRL.POWER`` is 0 and the sequencer is in OFF, so the switched domain is clamped and then loses its rail. Control from the register port to the core is a level (``ENABLE``, ``NEGATIVE``, ``FRAME_BANDS``, the drain request, the clock enable and the core reset), so no command crosses as an event and neither reset can make the core act on one twice.

``CTRL.NEGATIVE`` is held in the always-on register file with the rest of ``CTRL``, and only ``reg_rst_n`` clears it. Clamped, in reset and in standby the block behaves as release 2.0 does. The bit and the polarity of frames behave as follows at each event:

.. list-table::
   :header-rows: 1

   * - Event
     - ``CTRL.NEGATIVE``
     - Frames
   * - ``rst_n`` alone, core reset, power cycle of the switched domain
     - kept
     - frames in the core are lost, and each later frame takes the bit as it stands at its first beat
   * - ``reg_rst_n``
     - cleared to 0
     - later frames are positive until the bit is written to 1
   * - drain for power-down
     - kept
     - frames in the pipeline keep their polarity while they drain
   * - frame abort
     - no effect
     - the new frame takes the bit at its own first beat
   * - record overflow
     - no effect
     - the frame keeps its polarity

Test mode
---------

With ``test_mode`` at 1, taken from the port, the clamps are held open, ``pwr_rail_on`` is held at 1, both synchronizers pass their reset ports straight through, and the core clock gate passes the clock. Scan shifting therefore never reaches the rail or a reset pin. There are 18 chains: 16 in the switched domain on ``clk``, one always-on on ``clk`` and one always-on on ``reg_clk``.

Order where requests meet
-------------------------

- Intake and dispatch share the record store and the band table, but never at once: a frame's records are written before it renders, and the next frame waits until the dispatcher has read the last band.
- A lane's building span buffer is read on port A and written on port B. The write address trails the read address by the pipeline depth, so the two ports never meet on one address. The expander reads only the other buffer.
- A register write and a read accepted at one ``reg_clk`` edge: the read sees the old value. The write's acceptance edge decides, which is the edge that takes its second channel. A flag set and its clear in the same cycle: the set wins.
- A write of ``CTRL`` or ``FRAME_BANDS`` and a frame's first beat: the register takes the write at the ``reg_clk`` edge that accepts it (the edge that takes its second channel), and the intake samples ``NEGATIVE`` and ``FRAME_BANDS`` at the ``clk`` edge that accepts the first beat. A first beat accepted at the ``clk`` edge that coincides with the ``reg_clk`` edge taking the write takes the old value, and one accepted at any later ``clk`` edge takes the new one.
- A register access during a reset of ``reg_rst_n`` is not accepted, and a channel held alone is dropped. A change of ``CTRL.POWER`` in a transition is taken at the state's exit condition shown in the table.
