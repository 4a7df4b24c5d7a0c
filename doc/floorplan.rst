Epidote-RIP floorplan
=====================

The block is one flat core in IHP SG13G2 with 21 SRAMs at eight lanes, an always-on region shaped as a channel, a strip and a box, and a switched domain that takes the rest. This note derives the outline, the macro and pin placement, the domains, the power grid, the scan chains, the core reset tree and the clock trees, and records what the runs gave. The scripts are in ``flow/``, ``scripts/check_floorplan.py`` holds the layout to the targets below, and ``flow/picture.tcl`` draws it.

Release 1.0 was laid out at four lanes with 13 SRAMs. The outline is that of the RTL freeze of release 2.0. It was set from the netlist of e6d37fd (layouts L34 and L35), and the last two RTL changes up to the freeze at 7c51b2b moved the cell area by 0.002 mm2, which gives the same outline at 63%. The macros, the taps and the placed figures below are those of eight lanes, from run P1, the floorplan and placement of c3f238f on the first eight-lane netlist with the rebuilt expander (RTL of fbfce23, 127,652 cells as synthesized), and they moved by up to 33 um at the freeze (the band table, which keeps its east edge midway between two TopMetal1 straps). Run F1 was the floorplan stage of a472c2d on an eight-lane netlist with the four-lane expander (166,108 cells), at the estimated outline. From "Power domains" on, the methods hold for both lane counts, and the figures other than the taps, the bridges and the placement at eight lanes are those of the four-lane layouts named as in "Layout runs" (L19 unless a row names another run).

Outline
-------

The core is three wide by two high and sized at 63% utilization, counted as standard-cell plus macro area over core area, in whole row pairs and sites. The grid is fed by taps on TopMetal2 inside the core, so the die needs no room for a ring. The margin is one row at the top and bottom and ten sites at each side, which keeps the tracks of every layer in step with the sites.

The outline was set at the RTL freeze from the frozen netlist, as synthesized before scan. The flow uses these figures from then on, and prints the outline that its netlist would give beside them.

.. list-table:: Outline at the RTL freeze, L34
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, as synthesized
     - 2.073 mm2 (lanes 1.365, expander 0.381, other switched 0.292, always-on 0.036)
   * - macros
     - 1.962 mm2 (16 span buffers, 4 record stores, 1 band table)
   * - core for 63%
     - 3,107.52 by 2,071.44 um
   * - core
     - 3,113.28 by 2,071.44 um, 6.449 mm2, 62.6% as synthesized (release 3.0: 62.7%, and 63.1% with the spares)
   * - die
     - 3,122.88 by 2,079.00 um, 6.492 mm2

The core is 12 sites wider than 63% gives. At 3,107.52 um the strip's edges fell between two VSS straps of TopMetal1, which are 65.6 um apart, so the strip held none for its spine and the grid script stopped. Of the widths tried at the floorplan stage, 3,110.40 um failed the same way and 3,113.28 um passed. The first eight-lane netlist (P1) had 2.100 mm2 of cells and a core of 3,118.56 by 2,079.00 um. The die is larger than release 1.0's, and from release 2.0 on the specification's die-area goal is this outline (at most 6,492,500 um2). The release layout L40 of sign-off run S14 (release 2.0, commit 1112ab8) has it.

Before that netlist existed, F1 used an estimate of 2.0 mm2 of cells (its own lanes, other switched and always-on cells, with the expander at the specification's budget) for a core of 3,073.44 by 2,048.76 um. The four-lane release had 2.710 mm2 of cells and 1.192 mm2 of macros in a core of 3,050.88 by 2,033.64 um.

Always-on region
----------------

The neighbor bus decides the channel. Its 257 bits enter on Metal3 at the west edge and leave at the east edge on the same tracks, one bit on every second track (0.84 um), so each bit runs straight through the block and on into the next head's block. The 257 pins span 215.9 um, and the channel is 60 rows (226.8 um) high, centered with both edges on even rows, where the rail is VSS (y = 926.10 to 1,152.90 um in P1). The two bus stages stay in the middle third of the channel. Their data bits settle there by themselves, between the two columns of pins, and the two valid bits, which their reset would pull east, are moved back before legalization.

The box in the north-east corner holds the register port, the sequencer, the reset synchronizers and the switched clock gate. It is as wide as its 151 north pins at three Metal2 tracks each (237.6 um) and 40 rows (151.2 um) high, the least we allow. The strip is 40.32 um wide and joins the channel to the box along the east edge. It holds the bitmap clamps, and the bitmap pins sit on the east edge just above ``bus_out``.

Rows that cross the west edge of the strip or the box are split with a gap of ten sites, so that no cell straddles the two rails. The edges between the channel, the strip and the box are horizontal, so their rows meet only on VSS rails.

Macros
------

Every macro has its pins on the bottom edge in R0, so each is placed in R0 (pins down) or MX (pins up), facing its logic. Macros stand flush with a core edge or at least 40 um from the next macro where signals pass, and rows keep 4 um from them. The data flow sets the arrangement. Records enter at the north edge and reach the intake, the dispatcher sends each record west to every lane, and the expander gathers the lanes' spans toward the bitmap pins on the east edge.

A lane is a facing pair around its logic channel, ``u_buffer_0`` above in R0 and ``u_buffer_1`` below in MX. The span buffers form two columns of four lanes, one on the west edge and one east of it at the column pitch. Each column has two lanes above the always-on channel and two below, with neighboring pairs back to back. The lane channels are horizontal and open east, toward the expander, so neither the records nor the spans cross a macro. Each lane owns the open rows east of its pair up to the column pitch.

.. list-table:: Lane columns of P1
   :header-rows: 1

   * - Item
     - Value
   * - lane cells, as synthesized
     - 0.171 mm2 each
   * - rows of each half
     - 244 south and 246 north of the channel
   * - lane height, lower bottom to upper top
     - 450.71 um (two macros of 136.97 um and a lane channel of 46 rows)
   * - pitch for 0.26 mm2 beside each pair
     - (0.26 + 2 x 0.0963) mm2 / 450.71 um = 1,004.16 um on the site grid
   * - pitch that leaves room east of the lanes
     - (3,113.28 - 824.48) um / 2 = 1,144.32 um at the freeze (1,146.72 um in P1)
   * - pitch for equal density of lanes and the rest
     - 1,114.08 um, set to 34 TopMetal1 strap steps, 1,115.04 um
   * - area beside each pair
     - 0.310 mm2, 55% of it for the lane's cells as synthesized
   * - area east of the lanes
     - 1.266 mm2 for 0.700 mm2 of expander and other switched cells, 55%

The room east of the lanes is the wider of the record store with a channel mouth of 40 um (824.48 um) and the band table with 40 um, the object pins and the box (812.16 um). The pitch gives the lanes the share of the free switched area that their cells have of all switched cells, within these two bounds. It is then set to a whole number of TopMetal1 strap steps (32.8 um), so that each column meets the straps as the first does. With a pitch off that step, one span buffer edge ran 1.5 um into a strap and the Metal5 straps over the macro got no vias there. F1, at the estimated outline and with the four-lane expander, took the lower bound (1,021.44 um). The outer macro of each half is flush with the core edge, the pairs meet back to back with two rows between them, and the inner pairs keep two rows from the always-on channel. These gaps are placement blockages without rows, since cells there could reach their pins only from the ends.

The two lane columns leave 888 um east of them. The record store is 784.48 um wide, so it cannot stand beside the band table (416.64 um) there. Its four macros and the table, stacked with their channels, would need about 947 um of the 922 um of the south half. The store therefore stands south of the channel's east end, as two facing pairs flush with the south edge. Each pair holds the two words of the same records (``u_beat0`` over ``u_beat1``) around a 40-row channel, with the intake in the upper channel and the dispatcher in the lower one. The store is centred between the lanes and the east edge, 52 um from each, so both ends of its channels are open. Flush with the east edge, as first drawn, all traffic between the two channels went round their west ends, and a global route of the placed design overflowed the adjusted capacity by 3,442 tracks on 1,669 gcell edges, 87% of it at that end. Centred, the same route overflows by 981 tracks on 560 edges. The 134 um of rows between the store and the always-on channel are left open for the object stream's wires from the north edge and for the wires to the band table.

The band table stands flush with the north edge in R0, facing the expander, just west of the object pins, which sit on the north edge west of the box. Its east edge lies midway between two TopMetal1 straps, because on a strap the grid could not drop a via on the sliver left beside the macro. The expander stands east of the lanes and north of the channel, beside the bitmap pins and the lanes' channel mouths. Left free, global placement put it among the north rows of the first lane column, 2 mm from its pins. It is therefore guided by a region over the switched rows east of the lanes, from the channel up to the box (0.660 mm2), for a first global placement by wire length alone. The region is then removed and timing-driven placement goes on from there. Kept through timing-driven placement, the region held the cells that this placement adds on the expander's nets outside its edge, and setup missed by 9.3 ns. In P1, 96% of the expander stands east of the lanes, centred at (2,607, 1,531) um.

.. list-table:: Store and table of P1
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
   * - ``g_half[1].u_beat1``, ``g_half[1].u_beat0``
     - (2,286.72, 3.78), (2,286.72, 275.94)
     - MX, R0
   * - ``g_half[0].u_beat1``, ``g_half[0].u_beat0``
     - (2,286.72, 402.28), (2,286.72, 672.84)
     - MX, R0
   * - ``u_table``
     - (2,310.24, 1,964.00)
     - R0

Power domains
-------------

The always-on cells are a group fenced into the three boxes of region ``PD_AON``. Everything of ``u_core`` is switched, and so is every other cell whose loads are all switched. Cells that repair, the clock-tree builder and the reset tree add are judged again before each detailed placement: one that drives an always-on pin, directly or through other added cells, joins the always-on group, and the rest are switched. Fill cells and antenna diodes drive nothing, so they take the domain of the rows they stand in (48,412 fill cells in always-on rows in L19). A clamp's data input counts as switched, which is told by where its driver comes from, because repair may swap the inputs of an AND gate. A cell on the wrong side of the fence is moved to the nearest point of the right side before legalization. Every supply pin is then connected by script to ``VDD_AON`` or ``VDD_SW`` by its group and to ``VSS``, and the counts are printed.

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

Metal1 and Metal5 run in parallel, so the narrow Metal4 straps join them. Each always-on area is a grid domain of its own, because a grid region has a single box. The switched grid stops at the edges of the always-on areas, and its TopMetal1 straps are bridged across the channel (94 bridges in P1). That joins the two switched halves, and the bridges in line with the channel's VSS straps join the two grounds. A ``VDD_AON`` and a ``VSS`` spine run up the strip from the channel into the box. Each continues the strip's own strap of its net, so it keeps the spacing that the grid gave that strap. Each VSS rail on an edge between two always-on areas belongs to the channel or the box, which reach 0.7 um past it, because a domain that ends exactly on a row edge loses the vias of that rail.

There are ten supply taps, each with a VSS tap whose centre is 20 um above its own. A tap spans three TopMetal1 straps of its net, and its corners lie on a 10 nm grid, inside the kit's 5 nm grid. The taps are 10 um wide, over the 5 um of the kit's wide-metal rule (TM2.bR), so a tap and its VSS tap keep 10 um apart. ``check_floorplan.py`` measures that rule on every TopMetal2 shape. The script draws the vias of the taps and spines itself and leaves out any crossing that a via of the grid already serves, since two arrays on one crossing break the cut spacing.

.. list-table:: Taps of P1
   :header-rows: 1

   * - Net
     - Where
     - Centre (um)
   * - ``VDD_AON``
     - channel west, middle, east
     - (201.60, 1,039.50), (1,564.08, 1,039.50), (2,926.56, 1,039.50)
   * - ``VDD_AON``
     - box
     - (3,004.56, 1,997.18)
   * - ``VDD_SW``
     - north half
     - (524.66, 1,617.84), (1,564.08, 1,617.84), (2,603.50, 1,617.84)
   * - ``VDD_SW``
     - south half
     - (524.66, 464.94), (1,564.08, 464.94), (2,603.50, 464.94)
   * - ``VSS``
     - 20 um above each of the taps above
     -

The ``VDD_SW`` taps stand at one sixth, one half and five sixths of the width, over the two lane columns and the east region, and at mid-height of each half. Each of the 20 taps meets three straps of its net, or more where a spine runs beneath. The grid script is the same for four and eight lanes and takes every position from the outline and the always-on boxes. The TopMetal2 check passes on the floorplan and placement of P1 (``scripts/check_tm2.py`` on their DEFs). The drop has not been analysed again at this outline.

We sized the grid at eight lanes, on a placed design of 8.29 mm2, with a static drop analysis at the slow corner (1.08 V), fed at the tap centres, with an activity of 0.2 on every net. That is 318 mW on ``VDD_SW`` and 22 mW on ``VDD_AON``, an estimate, since the workload's activity was not available. A first grid with 2 um Metal5 straps, 6 um TopMetal1 straps and taps over two straps dropped 2.5% on ``VDD_SW``, nearly all of it in spreading along Metal5 from the taps. The wider straps and longer taps brought it to the figures below. They were not measured again at four lanes.

.. list-table:: Static drop at eight lanes, placed, before the trees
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

The worst always-on and VSS pins were the switched clock gate and the drivers of the reset and ``scan_en`` nets, which had no tree then and carried the current of the whole net at one pin. The design target is 1.2% and the specification's limit 1.6%.

Scan
----

Flops are replaced by their scan twins after the floorplan and before the grid, because replacing masters fails once the grid is built. ``sg13g2_dfrbpq_N`` becomes ``sg13g2_sdfrbpq_N`` and ``sg13g2_dfrbp_N`` becomes ``sg13g2_sdfrbp_N``, each rebuilt under its own name with its nets and group (28,663 flops in L19). After the first global placement the chains are stitched by location:

- chains 0 to 15 take the switched flops, cut into four columns of equal count and each column into four areas, and run through their area in rows of alternating direction;
- chain 16 takes the always-on flops on ``clk`` and chain 17 those on ``reg_clk``;
- a chain never ends on the first stage of a reset synchronizer;
- the switched chains leave through the scan clamps in ``u_aon``, whose data inputs are tied low in the RTL, and the always-on chains drive ``scan_out[16]`` and ``scan_out[17]`` directly.

In L19 the switched chains hold 1,753 or 1,754 flops (within 0.06%), and the always-on ones 518 and 95. ``scan_en`` reaches every scan flop through its own buffer tree, which repair builds.

Core reset tree
---------------

The synchronized core reset leaves ``u_core_reset_sync`` in the box and clears the resettable flops of the switched domain, 1,175 of them in L19, in every lane and in the expander. The tree is built after the scan stitch from the placed loads. Groups of at most eight loads, the Liberty fanout limit, span at most 150, 400 and 1,000 um at the lowest three levels, and their buffers are grouped the same way up to one root. Each buffer stands at the corner of its group nearest the source, so every path runs straight toward its load and no branch doubles back. A tree wire over 400 um gets ``sg13g2_buf_8`` repeaters along its way. Repair would size the tree's buffers down for the slack they have and string slow chains on its long wires, so its cells and nets are held from then on. The always-on loads stay on the synchronizer's output.

.. list-table:: Core reset tree of L19
   :header-rows: 1

   * - Figure
     - Value
   * - buffers
     - 266 in five levels (``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8``, ``sg13g2_buf_16`` at the top), and 6 repeaters
   * - arrival at the switched loads, placed, ideal clocks
     - 2.54 to 4.21 ns
   * - arrival at the switched loads, routed and extracted, propagated clocks
     - 4.97 to 6.06 ns
   * - recovery slack, routed
     - +1.979 ns
   * - removal slack, routed
     - +0.737 ns

Arrivals count from the clock edge at the synchronizer and include its clock-to-output and the bypass multiplexer.

Placement
---------

Synthesis's buffers are taken out before global placement. A first pass by wire length alone places the expander in its region (see Macros), and the main pass, timing- and routability-driven, goes on from there at a target density of 0.65 that the placer raises to what the cells need. Then come the scan stitch, the reset tree, ``repair_design`` with repeaters on every wire over 1,000 um and ``repair_timing`` against the functional constraints, the domain upkeep, the bus stages' move into the middle third and detailed placement. Repair reads the functional constraints, where ``scan_en`` is 0, because its paths into every flop at the functional clock, which no mode asks for, took the repair's whole effort.

.. list-table:: Placement of L19, slow corner, mode ``func``, ideal clocks
   :header-rows: 1

   * - Figure
     - Value
   * - utilization, core
     - 62.8% as synthesized, 71.2% as placed
   * - always-on region
     - 0.051 of 0.739 mm2, 6.9%
   * - each lane's 0.26 mm2 beside its pair
     - 74.2 to 75.2% full
   * - rest of the switched domain
     - 2.170 of 2.914 mm2, 74.5%
   * - always-on instances
     - 2,041
   * - largest legalization move
     - 176.0 um
   * - setup WNS and TNS
     - +0.081 ns, 0.000 ns
   * - hold WNS, fast corner
     - -0.662 ns, repaired after the trees

The placer fills the lanes' rows as full as the rest.

.. list-table:: Placement of P1, slow corner, mode ``func``, ideal clocks
   :header-rows: 1

   * - Figure
     - Value
   * - utilization, core
     - 62.7% as synthesized, 69.3% as placed
   * - always-on region
     - 0.055 of 0.775 mm2, 7.0%
   * - each lane's 0.26 mm2 beside its pair
     - 67.4 to 68.2% full
   * - rest, north of the channel
     - 0.641 of 0.973 mm2, 65.9%
   * - rest, south of the channel
     - 0.427 of 0.693 mm2, 61.6%
   * - expander
     - 0.455 mm2, centred at (2,607, 1,531) um, 96% east of the lanes
   * - always-on instances
     - 2,554
   * - largest legalization move
     - 161.1 um
   * - setup WNS and TNS
     - +0.071 ns, 0.000 ns (inside the expander's fetch)
   * - hold WNS, fast corner
     - -0.690 ns, to be repaired after the trees
   * - global route of the placed design
     - 981 tracks over the adjusted capacity on 560 gcell edges, all with free tracks, 0.5% of the die above 100%

The global route was run by hand on the placed design, without the repairs of the routing stage. Its tightest spot, 109% of what detailed routing can fill, is at the east end of the dispatcher's channel. The object stream had no register stage yet in P1, and its ports met their budget with 1.29 ns to spare. The bitmap ports kept 0.86 ns and ``bus_in`` 1.90 ns.

Clock trees
-----------

Three trees start in the box: ``clk`` over the box, the strip and the channel to the always-on registers and the clock gate, the switched tree behind that gate over both halves, and ``reg_clk`` in the box. Leaf clusters hold at most eight sinks, because the Liberty fanout limit binds clock nets too, and the skew is bounded at 0.15 ns. The builder balances each clock on its own, which left ``reg_clk`` 2 ns ahead of ``clk``. Buffers of the kind the trees use are strung ahead of the ``reg_clk`` tree until the two mean arrivals meet at the slow corner, so both corners scale alike. The constraints are then read again with the trees built, and the port budgets count from the mean arrivals.

Hold is repaired at both corners. The SRAMs' inputs need about 0.1 ns more than their views give, and that margin is laid on their clock pins as hold uncertainty for the repair session only, while every other endpoint keeps 0.03 ns. Hold repair keeps 0.3 ns of setup slack, so that no delay cell lands on a shared stretch of a long path. The shift paths get a hold repair of their own in a session that reads only the shift constraints.

.. list-table:: Clock trees of L19
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` latency, slow corner, at the tree
     - 2.28 to 2.39 ns, skew 0.111 ns
   * - buffers ahead of the ``reg_clk`` tree
     - 13 ``sg13g2_buf_4``
   * - mean arrival, routed, slow corner
     - ``clk`` 2.152 ns, ``reg_clk`` 2.270 ns
   * - mean arrival, routed, fast corner
     - ``clk`` 0.983 ns, ``reg_clk`` 0.963 ns
   * - hold buffers
     - 1,695 functional, 64 shift
   * - setup WNS and TNS after the trees
     - -0.062 ns, -0.209 ns
   * - hold WNS after the trees
     - +0.034 ns

From L22 on, the SRAMs' clock pins leave their net while the trees are built. Each port is then clocked by a copy of the leaf buffer of the registers that take its read data (or, for a port that is only written, of the registers that drive its address), hung one level above that leaf, so the SRAM is clocked about one buffer ahead of those registers. Before this the builder gave the SRAMs a tree of their own, which clocked the record store 0.47 ns after its read registers. Every register that takes an SRAM's read data (494 of them) stands beside its pin, one row clear of the macro, through global placement, and is legalized with the rest. The SRAM read takes 5.5 ns of the 6.45 ns period at the slow corner, so a wire of 1 mm on that path had cost 0.2 ns.

.. list-table:: Clock arrivals of L22 at the slow corner (``make check-clocks``, placement parasitics)
   :header-rows: 1

   * - Tree
     - Registers
     - Mean insertion (ns)
     - Skew (ns)
   * - ``clk``, always-on
     - 518
     - 2.986
     - 0.068
   * - ``clk``, switched, SRAMs included
     - 29,870
     - 3.133
     - 0.611
   * - ``reg_clk``
     - 95
     - 2.614
     - 0.010

At the tree the two means met (2.482 ns for ``clk`` and 2.428 ns for ``reg_clk``), but routing lengthened the large ``clk`` tree more, so ``reg_clk`` arrived 0.4 to 0.5 ns early in L22.

From L25 on, the routed repair sets the ``reg_clk`` chain again on sign-off's extraction. From L32 on, a second chain of the same buffers stands between the ``clk`` pin and the always-on tree, beside the switched clock gate. Routing makes the switched tree behind the gate slower than the always-on tree (0.26 ns at the slow corner in L31, where the tree stage had them within 0.03 ns), so the always-on chain is set first, to the switched registers' mean arrival. The ``reg_clk`` chain then targets the middle of the earliest and the latest ``clk`` register that it meets, because the clock check bounds each pair and not the means.

.. list-table:: Clock arrivals of L32 at the slow corner (``make check-clocks``, sign-off's extraction)
   :header-rows: 1

   * - Tree
     - Mean arrival (ns)
   * - ``clk``, always-on, behind two chain buffers
     - 2.678
   * - ``clk``, switched
     - 2.621
   * - ``reg_clk``
     - 2.874

The repair times the new chain nets without their wires, so once extracted ``reg_clk`` came 0.13 ns later than the repair had set it. The worst crossing pair is 0.193 ns apart, within the 0.30 ns bound, but ``reg_clk`` is about 0.2 ns from the ``clk`` means rather than at one insertion target.

Routing and GDS
---------------

Global routing holds back 50% of Metal2, 30% of Metal3 and 15% of Metal4 and Metal5. Setup is repaired on the global routes with a margin of 0.5 ns, because extraction read up to 0.8 ns worse than the global routes. Antenna diodes are placed next, then the design is legalized, routed again in full and repaired once more, and the nets that this repair changed are routed again. Fill cells alone fill the rows, since the kit's decap cells break its Metal1 rule M1.b. Detailed routing uses Metal1 to Metal5 and also cures the antenna faults of its own wires. The GDS merges the routed DEF with the kit's drawn cells and SRAMs in KLayout (``flow/merge_gds.py``). The pins land on datatype 2, the pin purpose of the kit's layer map.

.. list-table:: Routing of L19
   :header-rows: 1

   * - Figure
     - Value
   * - global routes over the adjusted capacity
     - 2,837 tracks on 1,855 gcell edges, all with free tracks
   * - antenna diodes
     - 14
   * - fill cells
     - 160,924
   * - violations after detailed routing
     - 0
   * - antenna faults in the router's check
     - 0
   * - setup WNS and TNS, extracted
     - -0.275 ns, -1.774 ns
   * - hold WNS and TNS, extracted
     - -0.039 ns, -0.405 ns
   * - cells and macros
     - 4.353 mm2, 74% of the core

The worst setup paths are the expander's read of its line bitmap, a 128-word multiplexer across about 1 mm2, then the record store's read data and ``bus_in`` into the bus stages. The hold misses are ``bus_in`` bits into the bus stages at the fast corner. Three nets exceed their capacitance limit, by up to 0.012 pF.

Check
-----

``check_floorplan.py PLACED.def SYNTHESIZED.v`` reads the placed DEF and the kit's LEFs and checks the following:

- the outline (3:2) and the utilization as synthesized (63%, within two points, with the spare cells of release 3.0 counted in) and as placed (at most 80%);
- the always-on channel across the core at mid-height and at least as high as the bus pins, the strip along the east edge and the box in the north-east corner;
- macro orientation and spacing, the lanes' facing pairs and the 0.26 mm2 clear of macros, fences and blockages east of each pair;
- lanes in columns of four from the west edge, two above and two below the channel, with each lane channel clear eastward to the end of the lanes' area;
- the record store as two facing pairs, each of one half, flush with the south edge, south of the channel and east of the lanes, and the band table north of the channel and east of the lanes;
- the keep-outs, the side and order of every pin, and the taps (four ``VDD_AON`` in the three thirds of the channel and the box, three ``VDD_SW`` over each half, and a ``VSS`` tap within 30 um of each);
- the domain and supply of every cell, the 18 chains (domain, clock, balance, ends, clamps, ``scan_en``), TopMetal2 spacing, and the flow's routing layers (Metal1 to Metal5) and utilization setting.

The counts of macros and lanes come from the synthesized netlist. Chains and ``scan_en`` are traced through buffers and pairs of inverters, which repair uses alike. The check also reports the placed cells of each region and where the expander's cells stand. With ``--floorplan`` it reads the floorplan's DEF and leaves out what needs placed cells (placed utilization, cells per region, domains and chains), and says so.

On P1 the check finds one fault, one flop of the bus stages 4 um east of the middle third (see Not yet run). With ``--floorplan`` on the floorplan of P1 it passes. On a copy of the placed P1 with the band table moved into the south rows of lane 6 and ``u_buffer_0`` of lane 6 turned to MX it fails with five more:

.. code-block:: text

   FAIL lanes: lane 6 is not a facing pair, upper pins down over lower pins up
   FAIL lanes: u_core.u_store.u_table.u_macro stands in the 0.26 mm2 east of lane 6
   FAIL lanes: u_core.u_store.u_table.u_macro closes the channel of lane 4 east of its pair
   FAIL lanes: u_core.u_store.u_table.u_macro closes the channel of lane 6 east of its pair
   FAIL table: the band table is not north of the channel and east of the lane columns
   FAIL domains: 1 of 514 bus stage cells outside the middle third
   check_floorplan: FAIL, 6 faults

On F1, with the four-lane expander, the floorplan check failed only on the utilization (85.4% as synthesized), and with the table moved and one store macro turned it also found the store's pairs broken. On the placed four-lane layout of the CI run it fails only on the store's position, south of the channel and flush with the south edge.

Open items
----------

- TopMetal1 and TopMetal2 are well under the kit's minimum density, since no metal fill is drawn.
- The bus stages were held 20 um inside the middle third before legalization. In P1 the 514 stage cells piled against that line, and legalization pushed one flop 4 um past the third. At 40 um two flops of L36 still ended past it. The margin is now 100 um, and in L37 and L38 every stage cell stands inside the middle third.
- The eight-lane layout was routed and taken through the whole sign-off in runs L33 to L39 (records *First pass at eight lanes*, *Sign-off of the first eight-lane pass* and *Repeaters on the bus wires*), whose drop per rail is given there. The bus stage in the middle third leaves each ``bus_in`` bit about 1.9 mm from its pin to its stage flop, and each ``bus_out`` bit about 1.2 mm from its out flop to its pin. Since the release layout L40, placement spaces two repeaters along each ``bus_in`` wire and one along each ``bus_out`` wire once the stage flops stand, and no routed bus wire is over 1,000 um (record *Bus repeaters along their wires*).
