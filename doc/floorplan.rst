Epidote-RIP floorplan
=====================

The block is one flat core in IHP SG13G2 with 21 SRAMs, an always-on region shaped as a channel, a strip and a box, and a switched domain that takes the rest. This note derives the outline, the macro and pin placement, the domains, the power grid and the scan chains, and records what the first full-size placement run gave. The scripts are ``flow/floorplan.tcl``, ``flow/scan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl``. ``scripts/check_floorplan.py`` holds the placed design to the targets below, and ``flow/picture.tcl`` draws it.

Outline
-------

The core is sized from the synthesized netlist as read, before scan, at 63% utilization counted as standard-cell plus macro area over core area, three wide by two high. The plan's estimate was 3,030 by 2,020 um. The expander's line bitmap in flops makes the real block larger.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, as synthesized
     - 3.228 mm2 (lanes 1.127, expander 1.853, other switched 0.213, always-on 0.036)
   * - macros
     - 1.962 mm2
   * - core for 63%
     - 8.24 mm2, rounded up to 622 rows and 7,348 sites
   * - core
     - 3,527.04 by 2,351.16 um, 8.293 mm2, 62.6% as synthesized
   * - die
     - 3,536.64 by 2,358.72 um

The grid is fed by taps on TopMetal2 inside the core, so the die needs no room for a ring. The margin is one row at the top and bottom and ten sites at each side, which keeps the tracks of every layer in step with the sites.

Always-on region
----------------

The neighbor bus decides the channel. Its 257 bits enter on Metal3 at the west edge and leave at the east edge on the same tracks, one bit on every second track (0.84 um), so each bit runs straight through the block and on into the next head's block. The 257 pins span 215.9 um, and the channel is 60 rows (226.8 um) high, centered with both edges on even rows, where the rail is VSS. The two bus stages stay in the middle third of the channel. Their data bits settle there by themselves, between the two columns of pins, and the two valid bits, which their reset would pull east, are moved back before legalization.

The box in the north-east corner holds the register port, the sequencer, the reset synchronizers and the switched clock gate. It is as wide as its 151 north pins at three Metal2 tracks each (237.6 um) and 40 rows (151.2 um) high, the least we allow, which leaves its cells at about 30% density. The strip is 40.32 um wide and joins the channel to the box along the east edge. It holds the 131 bitmap clamps, and the bitmap pins sit on the east edge just above ``bus_out``.

Rows that cross the west edge of the strip or the box are split with a gap of ten sites, so that no cell straddles the two rails. The edges between the channel, the strip and the box are horizontal, so their rows meet only on VSS rails.

Macros
------

Every macro has its pins on the bottom edge in R0. A lane is a facing pair around its logic channel, ``u_buffer_0`` above in R0 (pins down) and ``u_buffer_1`` below in MX (pins up). The plan stacked four lanes in a 703 um column, which left each lane about 231 by 703 um (0.16 mm2) between its SRAMs, over full before routing. We spread the span buffers over four columns instead, two per half, and give each lane the open rows east of its pair up to the next column.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - lane pair height, lower bottom to upper top
     - 518.75 um (two macros of 136.97 um and a lane channel of 244.8 um)
   * - column pitch for 0.26 mm2 beside each pair
     - (0.26 + 2 x 0.0963) mm2 / 518.75 um = 872.3 um, 872.64 um on the site grid
   * - column pitch that leaves room for the north-east group
     - 1,112.64 um
   * - column pitch used
     - 872.64 um, columns at x = 4.8 and 877.44 um
   * - area beside each pair
     - 0.260 mm2 (0.269 mm2 for the outer north lanes)

The pitch is chosen to give the lanes the same density as the rest of the switched domain, between those two bounds. With this netlist the expander is far heavier than the plan assumed, so the pitch sits at the lower bound. The outer macro of each column is flush with the core edge, neighboring pairs meet back to back with two rows between them, and the inner pairs keep two rows from the always-on channel. These gaps are placement blockages without rows, since cells there could reach their pins only from the ends. All lane channels are horizontal and open east, toward the expander.

The record store stands flush with the north edge, 1,301 um west of the east edge, as two facing pairs. Each pair holds the two words of the same records (``u_beat0`` over ``u_beat1``) around a 40-row channel for the intake and the dispatcher. The band table faces the lower channel from its east side, 40 um from the store, and the object-stream pins sit on the north edge just west of the box. The expander has no region of its own. A region around the east half made the legalizer move 15,000 cells by up to 2.4 mm, and without it the placer puts the line bitmap in the east half, mostly south of the channel, between the lane channels and the bitmap pins.

Power domains
-------------

The always-on cells are a group fenced into the three boxes of region ``PD_AON``. Everything of ``u_core`` is switched, and so is every other cell whose loads are all switched. Cells that repair adds are judged again before each detailed placement: one that drives an always-on pin, directly or through other added cells, joins the always-on group, and the rest are switched. A clamp's data input counts as switched, which is told by where its driver comes from, because repair may swap the inputs of an AND gate. A cell on the wrong side of the fence is moved to the nearest point of the right side before legalization. Every supply pin is then connected by script to ``VDD_AON`` or ``VDD_SW`` by its group and to ``VSS``, and the counts are printed.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (both nets)
   * - Metal1
     - rails on every row
     - 0.44 um
     - 7.56 um
   * - Metal4
     - straps that lift the rails to Metal5
     - 1.2 um
     - 40.32 um
   * - Metal5
     - horizontal straps
     - 4.0 um
     - 40.32 um
   * - Metal5, over each SRAM
     - straps across ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4
     - 2.0 um
     - 20.16 um
   * - TopMetal1
     - vertical straps, ``VDD_SW`` and ``VSS``
     - 10.0 um
     - 65.6 um
   * - TopMetal1
     - ``VDD_AON`` spines in the always-on region
     - 6.0 um
     - 32.8 um
   * - TopMetal2
     - taps, the block's supply pins
     - 10.0 by 196.8 um
     -

Metal1 and Metal5 run in parallel, so the narrow Metal4 straps join them. Each always-on area is a grid domain of its own, because a grid region has a single box. The switched grid stops at the edges of the always-on areas, and its TopMetal1 straps are bridged across the channel (107 bridges). That joins the two switched halves, and the bridges in line with the channel's VSS straps join the two grounds. A ``VDD_AON`` spine and a ``VSS`` spine run up the strip from the channel into the box. ``VDD_AON`` spines stand halfway between the switched straps, so every 32.8 um from the core edge, and even the 40 um strip holds one. Each VSS rail on an edge between two always-on areas belongs to the channel or the box, which reach 0.7 um past it, because a domain that ends exactly on a row edge loses the vias of that rail.

There are ten supply taps, each with a VSS tap 10 um above it. A tap spans three TopMetal1 straps of its net. The taps are 10 um wide, over the 5 um of the kit's wide-metal rule (TM2.bR), so a tap and its VSS tap keep 10 um apart. ``check_floorplan.py`` measures that rule on every TopMetal2 shape.

.. list-table::
   :header-rows: 1

   * - Net
     - Where
     - Centre (um)
   * - ``VDD_AON``
     - channel west, middle, east
     - (201.60, 1175.58), (1768.32, 1175.58), (3335.04, 1175.58)
   * - ``VDD_AON``
     - box
     - (3413.04, 2269.34)
   * - ``VDD_SW``
     - north half
     - (592.76, 1821.96), (1768.32, 1821.96), (2943.88, 1821.96)
   * - ``VDD_SW``
     - south half
     - (592.76, 532.98), (1768.32, 532.98), (2943.88, 532.98)
   * - ``VSS``
     - 20 um above each tap above
     -

We sized the grid with a static drop analysis of the placed design at the slow corner (1.08 V), fed at the tap centres, with an activity of 0.2 on every net. That is 318 mW on ``VDD_SW`` and 22 mW on ``VDD_AON``, an estimate, since the workload's activity was not available. A first grid with 2 um Metal5 straps, 6 um TopMetal1 straps and taps over two straps dropped 2.5% on ``VDD_SW``, nearly all of it in spreading along Metal5 from the taps. The wider straps and longer taps brought it to the figures below.

.. list-table::
   :header-rows: 1

   * - Net
     - Average
     - Worst
     - Worst but the four highest pins
   * - ``VDD_SW``
     - 8.4 mV
     - 13.6 mV (1.26%)
     - 13.6 mV
   * - ``VDD_AON``
     - 0.7 mV
     - 504 mV
     - 5.7 mV
   * - ``VSS``
     - 5.6 mV
     - 161 mV
     - 10.7 mV

The worst always-on and VSS pins are the switched clock gate and the drivers of the reset and ``scan_en`` nets, which have no tree before clock tree synthesis and carry the current of the whole net at one pin. The drop must be measured again once the trees are built and with the workload's activity. The design target is 1.2% and the specification's limit 1.6%.

Scan
----

Flops are replaced by their scan twins after the floorplan and before the grid, because replacing masters fails once the grid is built. ``sg13g2_dfrbpq_N`` becomes ``sg13g2_sdfrbpq_N`` and ``sg13g2_dfrbp_N`` becomes ``sg13g2_sdfrbp_N``, each rebuilt under its own name with its nets and group (33,436 flops). After the first global placement the chains are stitched by location:

- chains 0 to 15 take the switched flops, cut into four columns of equal count and each column into four areas, and run through their area in rows of alternating direction;
- chain 16 takes the always-on flops on ``clk`` and chain 17 those on ``reg_clk``;
- a chain never ends on the first stage of a reset synchronizer;
- the switched chains leave through clamps in ``u_aon``, whose data inputs are tied low in the RTL, and the always-on chains drive ``scan_out[16]`` and ``scan_out[17]`` directly.

The run had the sixteen scan clamps in ``u_aon``, which stitching requires. The chain lengths were 2,051 or 2,052 for the switched chains (within 0.05%), 518 and 95 for the always-on ones. ``scan_en`` reaches every scan flop through its own buffer tree, which repair builds.

Placement
---------

Placement runs timing-driven global placement at a target density of 0.65, the scan stitch, ``repair_design``, the domain upkeep, the bus stages' move into the middle third and detailed placement. The timing report is at the slow corner in mode ``func`` with ideal clocks, scan flops and the clock gate in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization, core
     - 62.6% as synthesized, 70.5% as placed
   * - always-on region
     - 0.053 of 0.873 mm2, 6.1%
   * - each lane's area
     - 70.8 to 71.4%
   * - rest of the switched domain
     - 2.339 of 3.358 mm2, 69.6%
   * - always-on instances
     - 2,195, of which 825 from the netlist and the rest buffers from placement and repair
   * - buffers inserted by repair
     - 8,367
   * - largest legalization move
     - 263.6 um
   * - setup WNS and TNS, ``clk``
     - -1.832 ns, -590 ns
   * - setup WNS, ``reg_clk``
     - +2.336 ns
   * - recovery WNS
     - -0.748 ns
   * - hold WNS, fast corner, ideal clocks
     - -0.637 ns

The worst setup path is inside a lane's edge unit (``u_edge.u_right``, from ``shift_2`` to ``position_3``). Synthesis already reported a worst slack of -1.44 ns with ideal wires. The recovery misses are the core reset from ``u_core_reset_sync`` to far flops, which has no tree yet. With global placement that ignores timing, setup WNS was -5.87 ns, mostly in the expander's read of the line bitmap.

Check
-----

``check_floorplan.py PLACED.def SYNTHESIZED.v`` reads the placed DEF and the kit's LEFs and checks the outline and utilization, macro orientation and spacing, the lanes' facing pairs and their area, the keep-outs, the side and order of every pin, the domain and supply of every cell, the 18 chains (domain, clock, balance, ends, clamps, ``scan_en``), TopMetal2 spacing, and the flow's routing layers (Metal1 to Metal5) and utilization setting. It passes on the run above. With one span buffer turned to MX and one ``bus_out`` pin moved 10 um it fails with three faults:

.. code-block:: text

   FAIL macros: u_core.g_lane[0].u_lane.u_buffer_0.u_macro faces u_core.g_lane[1].u_lane.u_buffer_1.u_macro across 10.5 um
   FAIL lanes: lane 0 is not a facing pair, upper pins down over lower pins up
   FAIL pins: bus_in_data[5] and its bus_out differ in y
   check_floorplan: FAIL, 3 faults

Not yet run
-----------

- The grid has not been through the router or the kit's DRC, and TopMetal1 and TopMetal2 are well under the kit's minimum density until fill.
- The drop figures rest on an assumed activity and on trees that are not built.
- The domain upkeep is written for placement. The clock tree and later repairs need the same upkeep before each detailed placement.
