Epidote-RIP integration notes
=============================

Epidote-RIP is delivered as one flat hard block, ``epidote_rip``, in IHP SG13G2. The chip supplies two clocks from one source, two resets, an always-on and a switched 1.2 V rail with a shared ground, and the board's control of the switched rail. The block sequences the switched domain itself, with a registered sequencer and clamps, and it passes a neighbor's 256-bit bus through two always-on stages.

Port behaviour and registers are specified in *Epidote-RIP interface*. The structure and the derivation of the budgets below are in *Epidote-RIP specification*. These notes cover what the chip and the board must provide.

Ports and budgets
-----------------

The external delays are the chip's share of each path. What remains inside the block is the period less the external delay and the 0.2 ns setup uncertainty. Minimum delays are 0, inputs are modelled as driven by ``sg13g2_buf_4``, and outputs drive the loads in the table. Ports on ``reg_clk`` are timed against ``reg_clk`` at the block boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 12 12 10

   * - Interface
     - Edge
     - Clock
     - External delay
     - Left inside
     - Load
   * - object stream (``obj_*``)
     - north, east half
     - clk
     - 3.2 ns
     - 3.05 ns
     - 40 fF
   * - bitmap stream (``pix_*``)
     - east, beside ``bus_out``
     - clk
     - 2.6 ns
     - 3.65 ns
     - 20 fF
   * - neighbor bus in (``bus_in_*``)
     - west, middle
     - clk
     - 2.6 ns
     - 3.65 ns
     -
   * - neighbor bus out (``bus_out_*``)
     - east, middle
     - clk
     - 2.6 ns
     - 3.65 ns
     - 20 fF
   * - register port and ``reg_irq``
     - north
     - reg_clk
     - 6.4 ns
     - 6.30 ns
     - 40 fF
   * - power control (``pwr_*``)
     - north
     - reg_clk
     - 6.4 ns
     - 6.30 ns
     - 40 fF
   * - test (``scan_*``, ``test_mode``)
     - north
     - shift clock
     - 40% of the period
     - 23.8 ns in shift
     - 40 fF

The ``bus_in`` and ``bus_out`` pins are placed in the same order at the same height, so the neighbors on either side can route each bit straight. The clock and reset pins are on the north edge, at the always-on box. The exact pin positions are in the LEF view.

Clocks
------

- ``clk`` (6.451 ns) and ``reg_clk`` (12.903 ns) must come from one source, with ``reg_clk`` at half the frequency and the rising edges aligned at the block's pins. No other clock enters the block, and the two are not asynchronous to each other.
- Each path between the two clocks is timed as a path of one ``clk`` period, and hold is checked at the shared edge. Skew between the two pins at chip level therefore comes straight out of those paths, and the chip's clock tree must deliver both with the same insertion delay. The block's insertion delay per clock pin is given in the timing views.
- Both clocks must keep running in standby. The bus stages run on ``clk``, and the register port and the sequencer on ``reg_clk``. The block gates the switched domain's clock itself.
- In scan shift both pins carry the 25 MHz shift clock (40 ns).

Resets
------

- ``rst_n`` and ``reg_rst_n`` may be asynchronous to their clocks. Each is synchronized in the block on both edges, so it takes effect at the second rising edge of its clock. The clock must run while the reset is low, because a reset with a stopped clock does not act.
- The minimum lengths are in the interface (Resets). They count cycles of the running clock.
- Before ``reg_rst_n`` has taken effect after chip power-on, the sequencer's registers, ``pwr_rail_on`` and the clamp control hold unknown values. The chip must keep the board's rail switch off until ``reg_rst_n`` has been applied for its minimum length with ``reg_clk`` running.
- ``rst_n`` clears the valid bits of the neighbor bus stages, so a bus transfer in flight is lost. Assert ``rst_n`` only while the neighbor bus is idle or is being reset too.
- ``reg_rst_n`` alone closes the clamps without a drain, so a bitmap line in flight is cut off and the modulator sees ``pix_tvalid`` fall before the transfer completes. Either reset the modulator with it, or power the block down through ``CTRL.POWER`` first.

Power control
-------------

The block asks for the switched rail with ``pwr_rail_on`` and watches it through ``pwr_rail_good``. It closes its clamps before it drops the request and stops the core clock with it, so the board may cut ``VDD_SW`` as soon as ``pwr_rail_on`` falls.

The board and the chip must provide the following:

- ``VDD_AON`` stays on whenever the chip's clocks run.
- ``VDD_SW`` is switched on while ``pwr_rail_on`` is 1 and off while it is 0.
- ``pwr_rail_good`` is 1 only while ``VDD_SW`` is within tolerance. It must fall when the rail leaves tolerance and when the rail is cut, because OFF is not left until ``pwr_rail_good`` has been seen low since the rail was last on. A monitor that keeps ``pwr_rail_good`` high after the rail is cut leaves the block in OFF.
- ``pwr_rail_good`` is a synchronous input of ``reg_clk`` with the 6.4 ns budget above. The chip must synchronize the board's signal to ``reg_clk`` before the block's pin.
- The rail has no ramp-time requirement, because the sequencer waits for ``pwr_rail_good``. It also has no time-out, so software should watch ``STATUS`` and clear ``CTRL.POWER`` when the state stays in RAIL_UP.

To power up, software sets ``CTRL.POWER``, waits for the power state RUN (4) in ``STATUS``, and then sets ``CTRL.ENABLE``. To power down, it clears ``CTRL.POWER`` and waits for OFF (0). The frame being received or rendered is lost at power-down and must be sent again.

Supply grid
~~~~~~~~~~~

- The block's taps are on TopMetal2: four on ``VDD_AON``, six on ``VDD_SW``, and a ``VSS`` tap beside each. The chip's grid must connect all of them.
- Signals inside the block use Metal1 to Metal5, and the block's grid uses Metal5 and TopMetal1.
- Chip straps on TopMetal2 over the block must keep the kit's TM2.bR spacing (5 um between lines wider than 5 um that run side by side for more than 50 um).
- The block's static drop from its taps is held to 1.6% per rail at the peak workload's power (2% at 1.25 times that power). Drops of the chip and the block add, so the chip's grid up to the taps must fit within the chip's remaining share.

Supply-fault window
-------------------

A fall of ``pwr_rail_good`` while the rail should be on is a supply fault. The sequencer sees it at the next ``reg_clk`` edge, closes the clamps from a register, sets ``SUPPLY_FAULT`` and goes to OFF. There is no combinational path from ``pwr_rail_good`` to the clamps, because that path could not meet timing.

The switched outputs are undefined from the moment ``VDD_SW`` leaves tolerance until the clamps close. That window is the sum of these delays:

- the board's detection delay, from the rail leaving tolerance to its power-good falling
- the chip's synchronizer, two ``reg_clk`` cycles, plus up to one cycle for the phase of the fall
- up to one ``reg_clk`` period (12.9 ns) to the sequencer's edge
- the clamp register's clock-to-output delay and one AND gate

After the board's signal falls, that is up to four ``reg_clk`` periods (about 52 ns). During the window ``obj_tready``, the ``pix_*`` outputs and the status levels into the register port may take any value. The DMA may count a beat as taken, the modulator may receive a false beat, and ``IRQ_STATUS`` may show bits other than ``SUPPLY_FAULT``. The neighbor bus stages are not affected. After ``SUPPLY_FAULT`` the chip must treat the current frame as lost on both streams, clear ``IRQ_STATUS`` and send the frame again after power-up.

Scan
----

- There are 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``: 16 in the switched domain on ``clk``, balanced within 2%, one always-on on ``clk`` and one always-on on ``reg_clk``. No chain crosses a domain or a clock. The assignment of chains to port bits is set when the chains are stitched.
- ``test_mode`` must come from a chip test port, not from a scanned register, and must stay at 1 for the whole test. It holds ``pwr_rail_on`` at 1 and the clamps open, enables the switched clock gate, and connects ``rst_n`` and ``reg_rst_n`` straight to the clear pins. Both rails must therefore be on, and the tester drives both resets.
- ``scan_en`` drives the scan flops and the test enable of the clock gates.
- Shift runs at 25 MHz on both clock pins. Test ports are budgeted at 40% of the period.
- In functional use ``test_mode`` and ``scan_en`` must be 0. ``scan_out`` reads 0 while ``test_mode`` is 0.
- The SRAMs have no test access. Their BIST ports are tied off in the block.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - final layout with the SRAMs merged
   * - LEF
     - outline, pins, routing blockages and the supply taps
   * - Liberty
     - timing abstract at the slow corner (1.08 V, 125 C) and the fast corner, with clock insertion per pin
   * - Netlist
     - final Verilog with scan inserted and the SRAMs as instances
   * - SPEF
     - parasitics at each corner
   * - SDC
     - constraints for ``func``, ``standby`` and ``shift``
   * - UPF
     - ``PD_AON`` and ``PD_SW``, the three supplies, and the isolation that the clamps implement
   * - IR drop
     - static drop of ``VDD_AON`` and ``VDD_SW`` at the peak workload

The UPF describes the clamps that the RTL already contains, so the chip flow must not add isolation cells on the block's outputs. The outline, cell count and timing results are not final and are not repeated here.

Known limitations
-----------------

- Switched outputs are undefined during the supply-fault window.
- ``reg_rst_n`` and a supply fault cut the bitmap stream without a drain.
- A drain waits as long as ``pix_tready`` stays 0, and RAIL_UP waits as long as ``pwr_rail_good`` stays 0. Neither has a time-out.
- A dense pour builds slower than it streams. Beyond about 27 clear cutouts per line at 8 lanes (18 at 4 lanes), ``pix_tvalid`` drops between bands until the lanes have finished. The modulator must buffer or slow down, or the host must keep below that density.
- A line holds 64 spans and a frame 512 records. Beyond that, spans or records are dropped and flagged.
- ``FRAME_DONE`` is set when ``FRAME_COUNT`` changes to a value other than 0, so no interrupt is raised for the frame that wraps the count to 0 (one in 65,536).
- The frame in progress does not survive a power cycle.
- The SRAMs are not covered by scan or BIST.
