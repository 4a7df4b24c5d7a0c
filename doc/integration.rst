Epidote-RIP integration notes
=============================

Epidote-RIP is delivered as one flat hard block, ``epidote_rip``, in IHP SG13G2, built with ``LANES`` = 8 and 21 SRAMs. The chip supplies two clocks from one source, two resets, an always-on and a switched 1.2 V rail with a shared ground, and the board's control of the switched rail. The block sequences its switched domain itself, with a registered sequencer and clamps, and it passes a neighbor's 256-bit bus through two always-on stages.

Port behaviour and registers are specified in *Epidote-RIP interface*, and the structure and the derivation of the budgets in *Epidote-RIP specification*. These notes give what the chip and the board must provide. Positions and sizes are those of layout L40, the layout of release 2.0, which sign-off run S14 built from a clean checkout of commit 1112ab8, with the RTL frozen at commit 7c51b2b. Every own check of the block passed, and S14 and the release run R2 gave SIGNOFF PASS (record *Release 2.0*). L40 differs from L39, the last layout before the release, in the routed repair, which now also mends setup with the kit's own cell views, in repeaters spaced along the bus wires, and in fewer tie cells at the SRAM pins. The outline, SRAMs, always-on region, straps, taps and pins are those of L37 to L39, and the pins and supply taps stand where they stood in L35, the first eight-lane layout that sign-off ran on (run S7). Release 1.0 was built with ``LANES`` = 4 and 13 SRAMs (layout L32, sign-off run S5), and the few figures of that release that have not been measured again are named as such.

Release 3.2
-----------

Release 3.2 mends three faults of release 3.1 that a chip could see at the ports, and is a new layout (L50) of its RTL, built by the flow in release 3.0's floorplan (*Epidote-RIP specification*, Release 3.2). The register bits and ``ID`` (version 3) are release 3.1's. Release 3.2's commit and sign-off runs are named in the README and the record *Release 3.2*. The rest of these notes hold for release 3.2 except where this section says otherwise.

What software and the interconnect see:

- A write whose address and data arrive in different cycles is accepted once both have been taken and answered on B. Release 3.1 dropped it and never answered, so an interconnect that sends the channels apart must not be used with release 3.1.
- ``FRAME_ABORT``, ``RECORD_OVERFLOW`` and ``SPAN_OVERFLOW`` are set by every event, also after a clear that followed an earlier one. Release 3.1 lost an abort that followed an abort.
- ``STATUS`` bit 5 is 1 from a frame's last object beat to its last bitmap beat, within three ``clk`` cycles at either end.

What the chip flow must replace: every view (GDS, LEF, netlists, SPEF and Liberty of each corner and revision, UPF, SDC of each mode, spare table), since the cells are placed and routed anew. The outline, the pins with their shapes and order, and the SRAMs' places are L43's (the DEF's die area, pin and SRAM sections match L43's), and the spare clusters follow release 3.0's rules, all 1,740 unused. Both ``reg_clk`` spare flops are free again.

Release 3.1
-----------

Release 3.1 adds ``BAND_LATE`` (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5), which records the readout waiting between two bands of a frame, and reads version 3 in ``ID`` (*Epidote-RIP interface*, Band lateness). It is a change of the metal and via masks of release 3.0's layout L43, made from its spares (*Epidote-RIP specification*, Release 3.1): no cell was added, removed, resized or moved, and the ports, pins, pin order, outline, clock tree and power grid are L43's. Release 3.1 is commit f09d2d1 and its layout L47, which run S19 built and signed off (record *Release 3.1*). The rest of these notes hold for release 3.1 except where this section says otherwise.

Software sees one new interrupt. ``BAND_LATE`` is set while the readout idles between two bands of one frame, which with ``pix_tready`` held high is exactly an idle cycle of the stream between two bands, and it is cleared by writing 1 or by ``reg_rst_n``. It stays 0 until ``IRQ_ENABLE`` bit 5 is set, so software written for release 3.0 sees no change but the version in ``ID``.

What the chip flow must replace:

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.1 against 3.0
   * - GDS
     - replace: Metal1 to Metal4 and Via1 to Via3 change, and Metal5 and Via4 at two points, where two existing nets are tapped from their Metal5 runs. The base layers, TopMetal1, TopMetal2 and their vias are L43's
   * - netlists, SPEF of each corner
     - replace: 30 spares are connected and 60 nets are new or routed again
   * - Liberty of each corner and revision
     - replace: the same arcs, and the setup arcs of the register port's inputs move (below)
   * - LEF
     - the same as release 3.0's, antenna figures included
   * - UPF, SDC of each mode
     - written again from L47, line for line release 3.0's
   * - spare table (``epidote_rip_spares.csv``)
     - replace: a column ``used`` marks the 30 spares of the change, with their new connections

The timing models keep every arc, and those of the register port's inputs move, since the new read and write logic of bit 5 takes the accepted read and the write strobes through two or three more gates. At the slow corner with the cell views 0.1.3 the setup arc of ``reg_arvalid`` rises by 1.48 ns (from 0.94 to 2.42 ns), those of ``reg_araddr`` by up to 0.80 ns, those of the write strobes and address, ``reg_wvalid``, ``reg_awvalid``, ``reg_wstrb[0]`` and ``reg_awaddr``, by up to 0.61 ns, that of ``reg_wdata[5]`` by 0.58 ns and that of ``pwr_rail_good`` by 0.21 ns. The hold arcs of ``reg_wdata[5]``, ``reg_arvalid`` and ``reg_araddr`` fall by up to 0.19 ns, and ``reg_clk``'s minimum period in the model rises from 4.25 to 4.94 ns. The cell views 0.1.4 move the same arcs by as much, within 0.03 ns, and the fast models by at most 0.50 ns. No other arc moves by more than 0.05 ns. The setup arcs stay within the port budget of 6.4 ns of input delay in a ``reg_clk`` period of 12.902 ns, which sign-off times. These figures compare the views of L47, written by ``make band-late-views`` in a clean clone of c0ef637 and read back, with release 3.0's views of L43 (``scripts/compare_liberty.py``).

The spares left after the change serve the next fix, except on ``reg_clk``: both ``reg_clk`` spare flops are now ``IRQ_STATUS[5]`` and ``IRQ_ENABLE[5]``, so a fix that needs a new register on ``reg_clk`` is a change of the base layers. Cluster sw40 beside the readout keeps no flop either, and 43 switched registers of the expander now lie 300 to 343 um from the nearest unused switched spare flop.

Release 3.0
-----------

Release 3.0 is a new layout of release 2.1's function, with spare cells for a later fix in the metal and via masks alone. Ports, registers and behaviour are those of release 2.1, and ``ID`` still reads version 2 (*Epidote-RIP interface*, Registers). The RTL is release 2.1's with the polarity patches applied (commit c3a02d2), and the layout is built by the flow from synthesis up, in release 2.0's floorplan: the outline, SRAMs, always-on region, grid, taps, pins and chains stand where they stood in L40 and L41, so the rest of these notes hold for release 3.0 too. The figures of this section come from layout L43 (record *Spare cells in the layout of release 3.0*) and the sign-off run of the release (record *Release 3.0*).

What the chip flow must replace:

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.0 against 2.1
   * - GDS, netlists, SPEF of each corner, Liberty of each corner and revision
     - replace: the layout is new, so every cell's place and every route differ
   * - LEF
     - the same outline, 868 pins with the same shapes and layers, and the same blockages. The antenna figures of 810 pins differ, since every net was routed anew. Replace it to keep them true
   * - UPF
     - replace: the list of ``PD_SW`` instances is the new layout's, with the 1,620 switched spares in it and the 120 always-on spares out of it
   * - SDC of each mode
     - the constraints are those of release 2.1, and each mode's file is written again from the new layout
   * - spare table (``epidote_rip_spares.csv``)
     - new: every spare with its type, domain, clock, place, tie nets and, for a flop, its reset and clock nets. The same table is ``doc/spares.csv``

The spares are 87 clusters of 20 cells (1,740 cells, 0.026 mm2): 81 on the switched rows and 6 on the always-on rows, three over the bus stages, one on the east strip and two in the north-east box. Each holds two scan flops with reset, two inverters, a buffer, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, MUX2, AOI21, OAI21, NAND3, a delay cell and four ties. Every register of the block has a spare flop of its own domain and clock within 300 um along rows and columns. The spares add no port and change no budget, and the chip needs to do nothing about them. Such a fix picks spares near the change from the table, moves their inputs from the ties onto the new nets and their outputs onto the loads, and routes the touched nets again. A spare flop keeps its clock, reset and place in its chain, and a spare AND2 on always-on rows with ``iso_n`` on one input clamps a new switched output. A metal-only fix of release 3.0 (release 3.1) will change the GDS's metal and via layers, the netlists, SPEF and Liberty, and keep the base layers and the LEF's shapes (*Epidote-RIP specification*, Release 3.0).

``rst_n`` needs no more than its port budget in release 3.0, as in release 2.1. The flow now mends its hold in ``shift`` itself, and each reset synchronizer's first stage has a delay cell at its data pin. The read-back of L43's hand-off netlist reads at least +0.135 ns of hold from ``rst_n`` into the two first stages in ``shift`` at the fast corner with the kit's cell views (0.1.4), and +0.210 ns with the flow platform's (0.1.3).

Release 2.1
-----------

Release 2.1 adds ``CTRL.NEGATIVE`` (bit 2), which sends a frame's bitmap complemented, and reads version 2 in ``ID`` bits 15:8 (*Epidote-RIP interface*, Registers). Nothing else of the function changes, and software that writes ``CTRL`` bits 1:0 only, with bit 2 at 0, sees release 2.0's behaviour. The layout is L41, made from L40 by a functional ECO (*Epidote-RIP specification*, Release 2.1). Release 2.1 is commit fbe62a3, and sign-off runs S16 and R3 passed on L41 (record *Release 2.1*). The views below were written from L41 by ``make views`` in the ECO's patched copy at 456d12f, whose final DEF is byte for byte that of S16, and every one of them read back. Every cell of L40 stands where it stood, no cell was removed, and ports, pins, pin order and outline are those of L40, so these notes hold for release 2.1 except where this section says otherwise.

What the chip flow must replace:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1 against 2.0
   * - GDS, netlists, SPEF of each corner
     - replace: 337 cells were added and 790 nets routed again (run S16)
   * - Liberty of each corner and revision
     - replace: every arc is kept, and 29 arcs at the slow corner move by more than 0.05 ns (below)
   * - LEF
     - the same outline, pins, shapes and blockages. Only the antenna figures of the pin ``reg_bready`` differ, because the router rerouted its net. Replace it to keep the antenna figures true
   * - UPF
     - replace: the list of ``PD_SW`` instances gains the new switched cells. The isolation signal is still ``_0220_``
   * - SDC of each mode
     - unchanged

The arcs that move by more than 0.05 ns in the slow models are the setup and hold of ``reg_araddr[11:2]`` (up to +0.23 ns) and the setup of ``reg_arvalid`` (+0.15 ns), which now also feed the new read-data gates, the setup of ``rst_n`` (+0.23 ns) behind the new delay cells, the clock-to-output of five ``bus_out_data`` bits (up to +0.19 ns) and a few ``obj_tdata`` and ``reg_wdata`` arcs (under 0.1 ns), whose wires the router moved. In the fast models 13 arcs move by more than 0.05 ns, none by more than 0.10 ns. Every port keeps its budget in the constraints.

``rst_n`` needs no more than its port budget in release 2.1. Each reset synchronizer's first stage has a delay cell at its data pin, and the netlist read-back of the hand-off views reads +0.01 ns of hold in ``shift`` at the fast corner with the kit's cell views (0.1.4) and +0.08 ns with the flow platform's (0.1.3), against -0.031 ns on L40.

The block and its outline
-------------------------

.. image:: figures/layout.png
   :width: 480

The picture shows layout L40 with the signal wires hidden: the SRAMs, the cells, the always-on region, and the supply straps and taps.

.. list-table:: Outline of layout L40
   :header-rows: 1
   :widths: 18 56 26

   * - Item
     - Value
     - Source
   * - die
     - 3,122.88 by 2,079.00 um (6.492 mm2), origin at the lower-left corner
     - DEF of L40
   * - core
     - 3,113.28 by 2,071.44 um (6.449 mm2), 4.80 um inside the die at the west and east edges and 3.78 um (one row) at the south and north edges
     - *Epidote-RIP floorplan*, Outline
   * - SRAMs
     - 16 span buffers in two columns of four lanes, one at the west edge and one 1,115.04 um east of it, each with two lanes above and two below the always-on channel. The 4 record stores stand as two facing pairs flush with the south edge east of the lanes, and the band table flush with the north edge west of the object pins.
     - *Epidote-RIP floorplan*, Macros, and DEF of L40
   * - always-on region
     - a channel of 60 rows (226.8 um, y = 926.10 to 1,152.90 um) across the core from west to east, a 40.32 um strip along the east edge and a box of 237.6 by 151.2 um in the north-east corner
     - *Epidote-RIP floorplan*, Always-on region, and DEF of L40
   * - switched domain
     - the rest of the core, with all 21 SRAMs
     - *Epidote-RIP specification*, Power domains and sequencing

Signals inside the block use Metal1 to Metal5. The grid adds Metal1 rails, Metal4 and Metal5 straps and TopMetal1 straps over the whole core, and its taps on TopMetal2 are the supply pins. Metal1 to TopMetal1 therefore belong to the block, and the chip reaches it from above on TopMetal2. The abstract view carries the routing blockages (see Hand-off views).

Limits at the streams
~~~~~~~~~~~~~~~~~~~~~

Some limits of the design reach past the block's ports, and the host or the modulator must allow for them:

- A line holds 64 spans and a frame 512 records. Beyond that, spans or records are dropped and flagged in ``IRQ_STATUS`` (``SPAN_OVERFLOW``, ``RECORD_OVERFLOW``).
- A dense pour builds slower than it streams. At eight lanes a band of 32 lines streams in 2,048 cycles, and beyond about 27 clear cutouts per line ``pix_tvalid`` drops between bands until the lanes have finished (*Epidote-RIP specification*, Build time). That limit holds for cutouts that run across the band's lines. The lanes build at most four records apart, so cutouts one line high sent line after line fit only up to 7 per line, and up to 12 when the host sends the lines' records in turn. On the testbench's workload a band took 3,290 cycles on average (run S14). The modulator must buffer or accept the pauses. The host must keep below that density, and it should send the records of different lines in turn rather than line after line, since records that share no line may come in any order.
- ``FRAME_DONE`` is set when ``FRAME_COUNT`` changes to a value other than 0, so no interrupt is raised for the frame that wraps the count to 0 (one in 65,536).

Pins
----

The tables below were made by ``scripts/pin_table.py`` from the PINS section of the final DEF of layout L40 (stage ``7_eco`` of run S14), and they are the same as those of L39. Positions are pin centres along the edge, in um from the die's lower-left corner, so they give y on the west and east edges and x on the north edge. A row holds a run of pins of one interface on one layer, in order along the edge. Clocks, resets and ``test_mode`` have rows of their own.

.. list-table:: West edge, L40 (run S14)
   :header-rows: 1

   * - Ports
     - Layer
     - Pins
     - First (um)
     - Last (um)
     - Pitch (um)
     - Pin size, along by across (um)
   * - ``bus_in_data[255:0]``, ``bus_in_valid``
     - Metal3
     - 257
     - 931.56
     - 1,146.60
     - 0.84
     - 0.20 x 0.72

.. list-table:: North edge, L40 (run S14)
   :header-rows: 1

   * - Ports
     - Layer
     - Pins
     - First (um)
     - Last (um)
     - Pitch (um)
     - Pin size, along by across (um)
   * - ``obj_tdata[63:0]``, ``obj_tlast``, ``obj_tready``, ``obj_tuser``, ``obj_tvalid``
     - Metal2
     - 68
     - 2,762.40
     - 2,858.88
     - 1.44
     - 0.20 x 0.72
   * - ``clk``
     - Metal2
     - 1
     - 2,890.56
     - 2,890.56
     -
     - 0.20 x 0.72
   * - ``pwr_rail_good``, ``pwr_rail_on``
     - Metal2
     - 2
     - 2,892.00
     - 2,893.44
     - 1.44
     - 0.20 x 0.72
   * - ``reg_araddr[11:0]`` to ``reg_bvalid`` (9 ports)
     - Metal2
     - 32
     - 2,894.88
     - 2,939.52
     - 1.44
     - 0.20 x 0.72
   * - ``reg_clk``
     - Metal2
     - 1
     - 2,940.96
     - 2,940.96
     -
     - 0.20 x 0.72
   * - ``reg_irq``, ``reg_rdata[31:0]``, ``reg_rready``, ``reg_rresp[1:0]``
     - Metal2
     - 36
     - 2,942.40
     - 2,992.80
     - 1.44
     - 0.20 x 0.72
   * - ``reg_rst_n``
     - Metal2
     - 1
     - 2,994.24
     - 2,994.24
     -
     - 0.20 x 0.72
   * - ``reg_rvalid``, ``reg_wdata[31:0]``, ``reg_wready``, ``reg_wstrb[3:0]``, ``reg_wvalid``
     - Metal2
     - 39
     - 2,995.68
     - 3,050.40
     - 1.44
     - 0.20 x 0.72
   * - ``rst_n``
     - Metal2
     - 1
     - 3,051.84
     - 3,051.84
     -
     - 0.20 x 0.72
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - Metal2
     - 37
     - 3,053.28
     - 3,105.12
     - 1.44
     - 0.20 x 0.72
   * - ``test_mode``
     - Metal2
     - 1
     - 3,106.56
     - 3,106.56
     -
     - 0.20 x 0.72

.. list-table:: East edge, L40 (run S14)
   :header-rows: 1

   * - Ports
     - Layer
     - Pins
     - First (um)
     - Last (um)
     - Pitch (um)
     - Pin size, along by across (um)
   * - ``bus_out_data[255:0]``, ``bus_out_valid``
     - Metal3
     - 257
     - 931.56
     - 1,146.60
     - 0.84
     - 0.20 x 0.72
   * - ``pix_tdata[127:0]``, ``pix_tlast``, ``pix_tready``, ``pix_tuser``, ``pix_tvalid``
     - Metal3
     - 132
     - 1,162.98
     - 1,273.02
     - 0.84
     - 0.20 x 0.72

No pins stand on the south edge.

- ``bus_in`` and ``bus_out`` stand on the same Metal3 tracks at the same heights, one bit on every second track, so the neighbors on either side can route each bit straight across. Bit n of ``bus_in_data`` and of ``bus_out_data`` is at y = 931.56 + 0.84 n um, and the valid bits are at 1,146.60 um.
- The bitmap pins follow on the east edge just above ``bus_out``.
- On the north edge the object stream stands just west of the always-on box. The clock, reset, register, power and test pins stand over the box, sorted by name.
- Every signal pin is 0.20 um wide along the edge and 0.72 um deep.

Supplies
--------

The block has three supplies, all at 1.2 V (*Epidote-RIP specification*, Names). ``VDD_AON`` feeds the always-on region, ``VDD_SW`` feeds the switched domain with every SRAM, and ``VSS`` is shared by both and joined in metal inside the block. Its supply pins are 20 taps on TopMetal2 inside the core, each 196.80 by 10.00 um. The table comes from the same DEF and script as the pin tables.

.. list-table:: Supply pins, L40 (run S14)
   :header-rows: 1

   * - Net
     - Layer
     - Pins
     - Size, x by y (um)
     - Centres (um)
   * - ``VDD_AON``
     - TopMetal2
     - 4
     - 196.80 x 10.00
     - (201.60, 1,039.50), (1,561.44, 1,039.50), (2,921.28, 1,039.50), (2,999.28, 1,989.62)
   * - ``VDD_SW``
     - TopMetal2
     - 6
     - 196.80 x 10.00
     - (523.78, 464.94), (1,561.44, 464.94), (2,599.10, 464.94), (523.78, 1,614.06), (1,561.44, 1,614.06), (2,599.10, 1,614.06)
   * - ``VSS``
     - TopMetal2
     - 10
     - 196.80 x 10.00
     - (523.78, 484.94), (1,561.44, 484.94), (2,599.10, 484.94), (201.60, 1,059.50), (1,561.44, 1,059.50), (2,921.28, 1,059.50), (523.78, 1,634.06), (1,561.44, 1,634.06), (2,599.10, 1,634.06), (2,999.28, 2,009.62)

- ``VDD_AON`` has four taps: three in the always-on channel (y = 1,039.50 um) at its west end, middle and east end, and one in the north-east box.
- ``VDD_SW`` has six taps, three over each switched half (y = 464.94 um in the south and 1,614.06 um in the north), at x = 523.78, 1,561.44 and 2,599.10 um.
- A ``VSS`` tap stands with its centre 20 um above each supply tap, so the two keep 10 um apart.
- Each tap spans three TopMetal1 straps of its net. Below the taps, ``VDD_SW`` and ``VSS`` have vertical TopMetal1 straps 10 um wide at a pitch of 65.6 um, ``VDD_AON`` has TopMetal1 spines 6 um wide at 32.8 um in the always-on region, and Metal5 straps run at 40.32 um (*Epidote-RIP floorplan*, Power grid).

The chip must connect them as follows:

- Every tap of each net is joined to its chip net: ``VDD_AON`` to the always-on 1.2 V supply, ``VDD_SW`` to the output of the board's switch, and ``VSS`` to ground. The block's drop is analysed with every tap fed as an ideal source (sign-off run S14), so a tap left open is not covered by that analysis.
- ``VDD_AON`` and ``VDD_SW`` are not joined inside the block, and the chip must keep them apart.
- Chip straps on TopMetal2 over the block must keep the kit's TM2.bR spacing, which is 5 um between lines wider than 5 um that run side by side for more than 50 um. The block's own TopMetal2 check held L40 to that rule (run S14).
- The clamps inside the block are its isolation. The UPF describes them, with ``PD_AON`` at the top, ``PD_SW`` for the switched domain and the power states run (both rails on) and standby (``VDD_SW`` off). The chip flow must not add isolation cells on the block's outputs.

Static drop of each rail
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run S14 took the static drop of L40 from the taps, at the power of the workload's peak window (260.6 mW at the typical corner, from 169,122 to 182,335 ns of the 200,136 ns workload run, see *Epidote-RIP specification*, Power domains and sequencing). The window is one band at eight lanes, 2,048 ``clk`` cycles. The limit is 1.6% per rail at that power, which is the specification's 2% at 1.25 times it (*Epidote-RIP specification*, Budgets). Drop is linear in the current, so the scaled columns are 1.25 times the measured ones.

.. list-table:: Worst static drop per rail, L40, run S14
   :header-rows: 1

   * - Rail
     - Drop (mV)
     - Drop (%)
     - At 1.25 times (mV)
     - At 1.25 times (%)
     - Worst point (x, y in um)
   * - ``VDD_AON``
     - 8.00
     - 0.666
     - 10.00
     - 0.833
     - ``u_aon.u_bus_pipe.out_data[192]``, a register of the second bus stage in the middle third of the channel (1,969.49, 1,065.47)
   * - ``VDD_SW``
     - 5.99
     - 0.499
     - 7.49
     - 0.624
     - ``input24161``, an input cell under the object pins on the north edge (2,854.63, 2,071.72)
   * - ``VSS``
     - 9.43
     - 0.786
     - 11.79
     - 0.982
     - ``input23848``, a ``bus_in`` input buffer at the west edge (5.73, 933.45)

The maps below show the worst drop in each small square of L40, drawn by ``scripts/drop_map.py`` from the pin voltages of run S14 and framed by the die of L40's final DEF. Each map names the layout and the run in its title. Grey squares hold no supply pin, as over the SRAMs, and a ring marks the worst pin.

.. image:: figures/drop_VDD_AON.png
   :width: 320

.. image:: figures/drop_VDD_SW.png
   :width: 320

.. image:: figures/drop_VSS.png
   :width: 320

Every rail is under the 1.2% that the grid was designed for, and ``VSS`` is the rail nearest its limit. In L40 each ``bus_in`` bit has two repeaters and each ``bus_out`` bit one, spaced along the wire in the always-on channel, and no routed bus wire is over 1,000 um (record *Bus repeaters along their wires*). The ``VSS`` drop fell from 11.03 mV in L39 to 9.43 mV, but its worst point is still among the 257 ``bus_in`` input buffers at the west edge, which toggle in every cycle of the workload. A trial whose placement had left those buffers up to about 200 um into the channel read 5.53 mV there. The worst ``VDD_AON`` point stays at the second bus stage, as in L37 to L39. The drop of the chip's grid up to the taps adds to these figures.

Clocks
------

- ``clk`` runs at 155 MHz (6.451 ns) and ``reg_clk`` at 77.5 MHz (12.903 ns) (*Epidote-RIP specification*, Names). Both must come from one source, with ``reg_clk`` divided by two and the rising edges aligned at the block's pins. No other clock enters the block, and the two are not asynchronous to each other. At chip level ``reg_clk`` should be defined as a clock generated from the source of ``clk``, divided by two, so that the timer keeps the two related.
- Every path between the two clocks is timed as a path of one ``clk`` period, with hold checked at the shared edge (*Epidote-RIP specification*, Clocks and resets). The block's constraints carry 0.2 ns of setup and 0.05 ns of hold uncertainty on each clock. Any skew that the chip adds between the two clock pins comes straight out of those paths, so the chip's tree must deliver both pins with the same insertion delay.
- The port budgets below count from each clock's mean arrival at the block's registers once the trees are built (*Epidote-RIP floorplan*, Clock trees). The chip must therefore balance its clock to that arrival, using the insertion delay per clock pin in the timing views of L40 (see Hand-off views). In run S14 the port registers stayed within 0.135 ns (``clk``) and 0.005 ns (``reg_clk``) of the mean at the slow corner, against sign-off's window of 0.5 ns.
- Inside the block the switched ``clk`` registers arrive on average 0.11 ns before the always-on ones at the slow corner and 0.02 ns after them at the fast corner. The ``reg_clk`` registers arrive 0.02 ns before the switched ones at the slow corner and 0.07 ns before them at the fast corner (L40, see the table below). Every register pair across the two clocks is within the 0.30 ns that the crossing paths allow at both corners, the worst pair 0.131 ns apart at the slow corner (*Epidote-RIP floorplan*, Clock trees).
- Both clocks must keep running in standby. The bus stages run on ``clk``, and the register port and the sequencer on ``reg_clk``. The block gates the switched domain's clock itself.
- In scan shift both pins carry the 25 MHz shift clock (40 ns), with aligned rising edges.

.. list-table:: Mean clock arrivals of L40, run S14, in ns
   :header-rows: 1

   * - Registers
     - Count
     - Slow corner
     - Fast corner
     - Source
   * - ``clk``, always-on
     - 518
     - 2.154
     - 0.906
     - ``make check-clocks``
   * - ``clk``, switched, SRAM clock pins included
     - 22,459
     - 2.046
     - 0.926
     - ``make check-clocks``
   * - ``reg_clk``
     - 95
     - 2.024
     - 0.856
     - ``make check-clocks``
   * - ``clk``, port registers
     - 763
     - 1.950
     - 0.882
     - sign-off
   * - ``reg_clk``, port registers
     - 94
     - 1.928
     - 0.815
     - sign-off

The tree means come from ``make check-clocks`` on sign-off's extraction of the final stage, and the port means are those that sign-off's port skew check measures from. For the ``reg_clk`` registers, nearly all of which are port registers, sign-off reads about 5% less at both corners, as the constraints' early derate of 0.95 would give. We have not confirmed that cause. The timing models give the insertion per clock pin from the layout tool's own extraction. On L39 their minimum and maximum clock tree paths at the slow corner, with an ideal edge at the pin, were 1.59 and 2.62 ns for ``clk`` and 2.02 and 2.03 ns for ``reg_clk``, about 0.05 to 0.16 ns below both ``reg_clk`` means. We have neither measured them again on L40 nor reconciled the two. The chip should take its targets from the timing models, since it times the block with them, and allow for that difference.

Port budgets
~~~~~~~~~~~~

The external delays are the chip's share of each path. What remains inside the block is the period less the external delay and the 0.2 ns setup uncertainty (*Epidote-RIP specification*, Budgets). Minimum delays are 0, inputs are modelled as driven by ``sg13g2_buf_4``, and outputs drive the loads in the table. The figures of the test ports and the bound on ``rst_n`` come from the block's constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 18 10

   * - Interface
     - Clock
     - External delay
     - Left inside
     - Load
   * - object stream (``obj_*``)
     - clk
     - 3.2 ns
     - 3.05 ns
     - 40 fF
   * - bitmap stream (``pix_*``)
     - clk
     - 2.6 ns
     - 3.65 ns
     - 20 fF
   * - neighbor bus in (``bus_in_*``)
     - clk
     - 2.6 ns
     - 3.65 ns
     -
   * - neighbor bus out (``bus_out_*``)
     - clk
     - 2.6 ns
     - 3.65 ns
     - 20 fF
   * - register port, ``reg_irq`` and ``reg_rst_n``
     - reg_clk
     - 6.4 ns
     - 6.30 ns
     - 40 fF
   * - power control (``pwr_*``)
     - reg_clk
     - 6.4 ns
     - 6.30 ns
     - 40 fF
   * - ``rst_n``
     - none
     - asynchronous, bounded to one ``clk`` period (6.451 ns) inside the block
     -
     -
   * - test ports, chains 0 to 16, ``scan_en`` and ``test_mode``
     - clk
     - 40% of the period (2.581 ns, 16.0 ns in shift)
     - 23.8 ns in shift
     - 40 fF
   * - test ports of chain 17
     - reg_clk
     - 40% of the period (5.161 ns, 16.0 ns in shift)
     - 23.8 ns in shift
     - 40 fF

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 20

   * - Reset
     - Clock
     - Takes effect
     - Minimum length
   * - ``rst_n``
     - clk
     - at the second rising ``clk`` edge after the fall
     - 8 ``clk`` cycles
   * - ``reg_rst_n``
     - reg_clk
     - at the second rising ``reg_clk`` edge after the fall
     - 4 ``reg_clk`` cycles

The minimum lengths are those of *Epidote-RIP interface* (Resets). They count cycles of the running clock.

- Each reset is synchronized on both edges by two registers of its own clock, so it takes effect, and ends, at clock edges. The clock must run while the reset is low, because a reset with a stopped clock does not act.
- ``rst_n`` may be asynchronous at the port. The constraints time ``reg_rst_n`` as a ``reg_clk`` input with the register port's 6.4 ns budget, so the chip should drive it from ``reg_clk``.
- While a reset acts, no port of its domain takes a transfer. The register port takes a transfer offered in the first cycle after its reset ends, and ``obj_tready`` rises at the first rising ``clk`` edge after the core's reset ends.
- Before ``reg_rst_n`` has taken effect after chip power-on, the sequencer's registers, ``pwr_rail_on`` and the clamp control hold unknown values. The chip must keep the board's rail switch off until ``reg_rst_n`` has been applied for its minimum length with ``reg_clk`` running.
- ``rst_n`` alone clears the core and the valid bits of the neighbor bus stages, and leaves the registers and the power state as they were. A bus transfer in flight is lost, so ``rst_n`` should be asserted only while the neighbor bus is idle or is being reset too.
- ``reg_rst_n`` alone sends the sequencer to OFF and closes the clamps at once, without a drain. A bitmap line in flight is cut off, and the modulator sees ``pix_tvalid`` fall before the transfer completes. Either reset the modulator with it, or power the block down through ``CTRL.POWER`` first.
- In ``test_mode`` the synchronizers are bypassed, and both resets reach the clear pins straight from the ports.

Power sequence
--------------

The block asks for the switched rail with ``pwr_rail_on`` and watches it through ``pwr_rail_good``. Both belong to ``reg_clk`` with the 6.4 ns budget, and ``pwr_rail_on`` comes from a register of the sequencer. The board's power-good signal is asynchronous to ``reg_clk``, so the chip must synchronize it to ``reg_clk`` before the block's pin. The sequence below follows the state table of *Epidote-RIP interface* (Power sequencing), and the times are in ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 38 32 18

   * - State
     - Block
     - Board and chip
     - Time
   * - OFF
     - Leaves for RAIL_UP and raises ``pwr_rail_on`` once ``CTRL.POWER`` is 1 and ``pwr_rail_good`` was sampled 0 at a ``reg_clk`` edge after the one at which ``pwr_rail_on`` fell.
     - Rail off, ``pwr_rail_good`` at 0.
     -
   * - RAIL_UP
     - Clamps closed, core clock stopped, core in reset. Waits for ``pwr_rail_good``.
     - Switch ``VDD_SW`` on, and raise ``pwr_rail_good`` once the rail is within tolerance.
     - no limit and no time-out
   * - RESET
     - Entered at the edge that samples ``pwr_rail_good`` at 1. Core clock running, clamps closed.
     - Hold ``pwr_rail_good`` at 1 from here until ``pwr_rail_on`` falls.
     - 8
   * - UNCLAMP
     - Clamps open, core still in reset, so the ports show reset values first.
     -
     - 1
   * - RUN
     - Core released. Software sets ``CTRL.ENABLE`` and frames flow.
     -
     - about 10 after the sampling edge (129 ns)
   * - DRAIN
     - Entered when ``CTRL.POWER`` is cleared. Intake stops, and the expander finishes every line whose readout has begun. That is the line it is sending, and the next line as well when the request arrives in the last five beats (59 to 63) of the current one.
     - Keep the rail on. ``pix_tready`` decides how long the drain takes.
     - at most about 35 (70 ``clk`` cycles) with ``pix_tready`` high
   * - DOWN
     - Clamps closed, core clock running, core in reset.
     - Keep the rail on.
     - 4
   * - OFF
     - Core clock stopped, ``pwr_rail_on`` falls.
     - Cut ``VDD_SW`` (allowed at once), and take ``pwr_rail_good`` to 0.
     - at most about 43 after ``CTRL.POWER`` is cleared (0.55 us)

The figures of 10 and 43 cycles come from the state table and the drain bound, and have not yet been measured in simulation (*Epidote-RIP specification*, Power domains and sequencing). The four-state netlist simulation runs the sequence with ``pwr_rail_good`` following ``pwr_rail_on`` after 6 cycles (*Epidote-RIP verification*, Gate-level simulation).

The board and the chip must provide the following:

- ``VDD_AON`` stays on whenever the chip's clocks run.
- ``VDD_SW`` is on while ``pwr_rail_on`` is 1. It may be cut as soon as ``pwr_rail_on`` falls, because the clamps closed and the core clock stopped before that.
- ``pwr_rail_good`` is 1 only while ``VDD_SW`` is within tolerance. It must fall when the rail leaves tolerance and when the rail is cut, and it must be seen at 0 at a ``reg_clk`` edge before the next power-up, because OFF is not left until then. A monitor that keeps ``pwr_rail_good`` high after the rail is cut leaves the block in OFF.
- A fall of ``pwr_rail_good`` from RESET up to the fall of ``pwr_rail_on`` is a supply fault (see below).
- If ``CTRL.POWER`` is still 1 after a supply fault, the sequencer starts the power-up again once it has seen ``pwr_rail_good`` at 0. The state table gives no minimum off time, so ``pwr_rail_on`` may fall for as little as one cycle, and the board's switch must accept so short a low.
- In ``test_mode`` the block holds ``pwr_rail_on`` at 1.

RAIL_UP and DRAIN have no time-out. Software should watch ``STATUS`` and clear ``CTRL.POWER`` when the state stays in RAIL_UP, and a drain waits as long as ``pix_tready`` stays 0.

To power up, software sets ``CTRL.POWER``, waits for the power state RUN (4) in ``STATUS``, and then sets ``CTRL.ENABLE``. To power down, it clears ``CTRL.POWER`` and waits for OFF (0). The frame being received or rendered is lost at power-down and must be sent again, and after power-up the intake waits for ``obj_tuser``.

Supply-fault window
-------------------

A fall of ``pwr_rail_good`` in RESET, UNCLAMP, RUN, DRAIN or DOWN, while the rail should be on, is a supply fault. At the next ``reg_clk`` edge the sequencer closes the clamps from a register and goes to OFF, and at the edge after it sets ``SUPPLY_FAULT`` in ``IRQ_STATUS``. ``reg_irq`` follows one cycle later when the bit is enabled. There is no combinational path from ``pwr_rail_good`` to the clamps or to a port, because that path from a 6.4 ns ``reg_clk`` input to the 2.6 ns ``clk`` outputs misses timing by 2.75 ns (*Epidote-RIP design review*, DR-5).

The outputs of the switched domain are therefore undefined from the fall of ``pwr_rail_good`` at the block's pin until the clamps close. That is up to one ``reg_clk`` period (12.903 ns), plus the clock-to-output delay of the clamp register and one AND gate. Counted from the rail, the board's detection delay and the chip's synchronizer come before this, and the chip must add them to the window.

During the window ``obj_tready``, the ``pix_*`` outputs and the status levels into the register port may take any value. The DMA may count a beat as taken, the modulator may receive a false beat, and ``IRQ_STATUS`` may show bits other than ``SUPPLY_FAULT``. The bitmap stream is cut without a drain. The neighbor bus stages are not affected. After ``SUPPLY_FAULT`` the chip must treat the current frame as lost on both streams, clear ``IRQ_STATUS`` and send the frame again after power-up.

The window follows from the state table. The clamp simulation drops ``pwr_rail_good`` 0.1 ns after a rising ``reg_clk`` edge while a frame streams, forces the switched domain unknown at that moment, and on L40 (run S14) saw the clamps close 12.804 ns later, within one ``reg_clk`` period. Outside that window no always-on flop or output port was unknown, and after the next power-up a frame again matched the reference model (*Epidote-RIP verification*, Clamp simulation).

Neighbor bus
------------

- ``bus_out_data`` and ``bus_out_valid`` equal ``bus_in_data`` and ``bus_in_valid`` two ``clk`` cycles earlier. The two stages of 257 bits are always-on and run on ``clk``.
- Power-down, power-up, a supply fault and ``reg_rst_n`` don't disturb them. In standby the bus keeps passing words as long as ``VDD_AON`` and ``clk`` run, which the clamp simulation checks on L40 (run S14) over 400 ``reg_clk`` cycles with the switched domain unknown (*Epidote-RIP verification*, Clamp simulation).
- ``rst_n`` clears the two valid bits, and the data bits keep passing. ``bus_out_valid`` is 0 from the second rising ``clk`` edge after ``rst_n`` falls until the fourth rising edge after it rises.
- Each side has a budget of 2.6 ns, and ``bus_out`` drives 20 fF. The pins stand on the same Metal3 tracks on both edges (see Pins).
- The repeaters on the ``bus_in`` wires are always-on cells in the channel, as the stages are. On L40 the worst bus input path, ``bus_in_data[132]`` into its first stage, has +0.340 ns of setup in ``standby`` at the slow corner (run S14).
- The bus stages are flops of scan chain 16, so the bus does not pass words while the block is under scan test.

Scan and test_mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - Chains
     - Domain and clock
     - Flops (L40)
     - Ports
   * - 0 to 15
     - switched, ``clk``
     - 1,401 or 1,402 each
     - ``scan_in[15:0]``, ``scan_out[15:0]`` through the scan clamps
   * - 16
     - always-on, ``clk``
     - 518
     - ``scan_in[16]``, ``scan_out[16]``
   * - 17
     - always-on, ``reg_clk``
     - 95
     - ``scan_in[17]``, ``scan_out[17]``

The flop counts come from the scan shift simulation of run S14 (*Epidote-RIP verification*, Scan shift simulation), and the ports from *Epidote-RIP floorplan* (Scan). No chain crosses a domain or a clock, so no lockup latches are needed.

- ``test_mode`` must come from a chip test port, not from a scanned register, and must stay at 1 for the whole test. It holds ``pwr_rail_on`` at 1 and the clamps open, enables the switched clock gate, and connects ``rst_n`` and ``reg_rst_n`` straight to the clear pins. Both rails must therefore be on, and the tester drives both resets.
- ``scan_en`` drives the scan flops and the test enable of the clock gates through its own buffer tree.
- Shift runs at 25 MHz on both clock pins, with aligned edges. The test ports are budgeted at 40% of the period (see Port budgets).
- The scan shift simulation shifts through all 18 chains of L40 with ``pwr_rail_on`` and every reset pin constant. It runs without delays, so capture and the shift timing rest on timing analysis in mode ``shift``.
- In functional use ``test_mode`` and ``scan_en`` must be 0. ``scan_out[15:0]`` then read 0, and ``scan_out[16]`` and ``scan_out[17]`` show the last register of the always-on chains and carry no meaning.
- The SRAMs have no test access. Their BIST ports are tied off in the block.

What is open
------------

Release 2.0 is signed off, and nothing is pending in sign-off. These items stay open at layout L40 and run S14:

- The expander is 0.385 mm2 as synthesized, within its budget of 0.40 mm2 but over its aim of 0.30 mm2 (*Epidote-RIP specification*, Expander).
- The design has 125,777 cells as synthesized and 145,338 as placed, against the requirement's estimate of about 105,000 as placed, which the specification corrects to about 148,000 (*Epidote-RIP specification*, Budgets). It passes sign-off's size check within the ceiling.
- The ``VSS`` drop peaks at the ``bus_in`` input buffers at the west edge, at 0.786% (see Static drop of each rail).
- The power-up and power-down times of the power sequence (10 and 43 ``reg_clk`` cycles) come from the state table and the drain bound and have not been measured in simulation.
- The routed repair times the four corners in one session, which takes the ``clk`` mean arrival at the slow corner with the kit's views about 0.2 ns early, so it takes the ``clk`` input budgets 0.25 ns tighter. The own check ``make kit-timing`` times the ports as sign-off does, one corner a session (record *Setup and hold with the kit's own cell views*).
- The netlist read-back of the views with the kit's cell views reads -0.03 ns of hold in ``shift`` at the fast corner, on ``rst_n`` into the ``clk`` reset synchronizers, where sign-off's extraction reads no miss (see Hand-off views). In ``shift`` the chip must therefore give ``rst_n`` at least 0.05 ns of hold at the block's pin after the rising ``clk`` edge.
- The kit's density rules were not run on the block, and the SRAMs are black boxes to DRC and LVS. The kit's extra DRC rules ran once on L40 and found nothing.
- The drop figures take each tap as an ideal source. The chip's grid up to the taps is not in them.
- Glitch power is not in the power figure, which comes from activity without cell delays.

Hand-off views
--------------

``make views`` writes the views from the final layout database into ``build/epidote_rip/views``. The netlists, the abstract, the UPF and each mode's SDC come from sessions of the layout tool on that database. Each corner's SPEF and timing model come from a session that loads that corner alone. We then read every view back in a fresh session of the layout tool, or of KLayout for the GDS, as the chip flow would read it. The target fails on the first view that does not read, and the new views replace the old ones only when all of them read. Views are never committed.

We ran ``make views`` in the checkout of run S14 on L40, and it passed. Every view in the table was written and read back, and the last column gives what the read-back checks and what it found on L40.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - View
     - File
     - Contents
     - Read back on L40
   * - GDS
     - ``epidote_rip.gds``
     - final layout with the cells and SRAMs merged
     - one top cell of 3,122.88 by 2,079.00 um, the abstract's outline, with all 20 supply pin shapes of the abstract drawn on TopMetal2
   * - LEF
     - ``epidote_rip.lef``
     - outline, pins, routing blockages, and the supply taps as the pins ``VDD_AON``, ``VDD_SW`` and ``VSS``
     - over the kit's technology LEF, 865 signal pins, one for every port bit of the netlist, and 20 supply pin shapes on TopMetal2 with no blockage over them
   * - Netlist
     - ``epidote_rip.v``, ``epidote_rip_pg.v`` (with supplies)
     - final flat Verilog with scan inserted and the SRAMs as instances
     - linked against the kit's cell and SRAM Liberty, one corner a session, and the one with supplies over the kit's LEF
   * - SPEF
     - ``epidote_rip_slow.spef``, ``_typ``, ``_fast``
     - parasitics at each corner
     - onto the linked netlist, where every driver with a load is annotated
   * - SDC
     - ``epidote_rip_func.sdc``, ``_standby``, ``_shift``
     - constraints of each mode, which source no other file
     - each in a mode of its own without a warning, and timed at each corner with its SPEF
   * - Liberty
     - ``epidote_rip_slow_0.1.3.lib``, ``_typ_``, ``_fast_``, and the same with ``0.1.4``
     - timing model at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and -40 C (the SRAMs' view at -55 C), with clock insertion per pin, timed with each revision of the cell views (see Cell views)
     - in a top that instantiates the block, timed with the ``func`` constraints without their 1,724 reference pins, with both clocks at the model's pins and a numeric slack
   * - UPF
     - ``epidote_rip.upf``
     - ``PD_AON`` and ``PD_SW``, the three supplies, and the isolation that the clamps implement
     - loaded onto the netlist with supplies, where every name it uses exists and every cell's supply pins are on its domain's supplies, with 274,353 of the 328,725 instances in ``PD_SW`` and one isolation strategy
   * - IR drop
     -
     - static drop of ``VDD_AON`` and ``VDD_SW`` at the peak workload
     - not written by ``make views``

Each corner's SPEF comes from the layout tool's extraction, not from sign-off's. Its capacitance is scaled as sign-off scales it, through the file's capacitance unit (1.12 pF at the slow corner, 0.88 pF at the fast one), and its resistance is as extracted, so it must not be scaled again. Drivers without a load have no parasitics. In L40 these are 612 (614 in L39), of which 594 in L39 were SRAM outputs that the design does not use (release 1.0 had 318, with 306 SRAM outputs).

The abstract blocks Metal1 to TopMetal1 over the whole die. TopMetal2 carries nothing of the block but the taps, so it has no blockage, and the chip's straps may cross the block there.

The netlist is flat, so the UPF lists the instances of ``PD_SW`` by name and names as isolation signal the net from which every clamp's enable is buffered. In L40 that is ``_0220_``, the output of the gate that forms the complement of ``iso_n`` from the sequencer's register and ``test_mode``. It reaches the 208 clamp inputs through inverters, so the UPF gives it with ``-isolation_sense high``. The clamp simulation of run S14 finds the same 208 clamp inputs. The net's name comes from synthesis and changed from release 1.0 (``_0320_``), so the UPF must be used with the netlist written beside it. The UPF describes the clamps that the RTL already contains, so the chip flow must not add isolation cells on the block's outputs.

The SDC files count each port budget from a register's clock pin inside the block (``-reference_pin``). A top that uses the timing model cannot name those pins. The read-back drops them, so its budgets count from the clock ports and its slack differs from the block's own by the clock insertion delay. On L40 the slow 0.1.3 model therefore reads -1.35 ns of setup on ``clk``, and -1.15 ns of hold on ``clk`` and -1.57 ns on ``reg_clk``, and none of these is a margin of the block. The functional timing models have no arc to ``scan_out[15:0]``, which are constant with ``test_mode`` at 0. The read-back accepts that for those 16 outputs alone.

The read-back's timing figures are a reading test and not sign-off. The netlist read-back now loads one corner a session, with the kit's cell and SRAM Liberty, the block's SPEF of that corner and the SDC of all three modes. On L32 a session with every corner mixed the corners' clock latencies, so that a clock gate's clock read 1.288 ns at the slow corner, about the fast corner's figure, and the chip flow should likewise time the block's views one corner at a time. The read-back times the cells with the kit's own views (0.1.4) on the views' own SPEF, so it differs from sign-off as described under Cell views. On L40 it reads:

.. list-table:: Netlist read-back of L40 against sign-off run S14, worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - ``func``, slow
     - +0.08
     - +0.198
     - +0.19
     - +0.275
   * - ``func``, typical
     - +1.36
     - +1.517
     - +0.08
     - +0.150
   * - ``func``, fast
     - +1.94
     - +2.034
     - +0.01
     - +0.073
   * - ``standby``, slow
     - +0.34
     - +0.340
     - +0.19
     - +0.275
   * - ``shift``, fast
     - +7.05
     - +7.193
     - -0.03
     - +0.073

On L39 the same read-back gave -0.06 ns of setup in ``func`` at the slow corner. On L40 the one figure below zero is the hold of ``rst_n`` into the ``clk`` reset synchronizers' first stages in ``shift`` at the fast corner (-0.031 and -0.023 ns), an input that the routed repair gives no hold margin, as a reset. With the kit's views on sign-off's extraction the own check reads no hold miss in ``shift`` (+0.011 ns), so the difference comes from the views' own extraction and reference pins. The chip must give ``rst_n`` at least 0.05 ns of hold in ``shift`` (see What is open).

Cell views
~~~~~~~~~~

Sign-off and every stage of the flow time the standard cells with the flow platform's copy of the kit's cell views, revision 0.1.3 of June 2025. The kit in the PDK holds revision 0.1.4 of November 2025, which a chip flow will normally read. At the fast corner the newer views put the launch clock earlier and the capture clock later on some register pairs, and at the slow corner they put the ``clk`` registers' mean arrival, from which the port budgets count, later by more than they move the object stream's input registers (records *Hold with the kit's own cell views* and *Setup and hold with the kit's own cell views*).

The routed repair of L40 therefore mends setup at the slow corner and hold at the fast corner with both revisions, and the own check ``make kit-timing`` times every mode with 0.1.4 on sign-off's extraction, one mode and corner a session, as sign-off does with 0.1.3. On L40 (run S14) it gave:

.. list-table:: L40 timed on sign-off's extraction, worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup, slow, 0.1.4
     - Setup, slow, 0.1.3 (sign-off)
     - Hold, fast, 0.1.4
     - Hold, fast, 0.1.3 (sign-off)
   * - ``func``
     - +0.075
     - +0.198
     - +0.011
     - +0.073
   * - ``standby``
     - +0.274
     - +0.340
     - +0.029
     - +0.073
   * - ``shift``
     - +5.908
     - +6.202
     - +0.011
     - +0.073

``make views`` writes a timing model per corner for each revision, named by it (``epidote_rip_slow_0.1.3.lib`` and ``epidote_rip_slow_0.1.4.lib``, and so for ``typ`` and ``fast``). Both were timed on the same layout and differ only in the cell views. Sign-off used 0.1.3. A chip flow should read the models of the revision of the cell views that it times the rest of the chip with, which for a chip built from the kit in the PDK is 0.1.4. Its margins on L40 are those of the table above.

Release 1.0's views were written from L32, at four lanes, in the checkout of commit 77816da, and all of them read back. They describe the release 1.0 block and must not be used for the eight-lane design.
