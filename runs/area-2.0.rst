Area of release 2.0 from synthesis to the repaired layout
=========================================================

Layout L39 is the repaired layout (``7_eco``) of the flow of commit c719b1d, the eight-lane design that sign-off run S12 judged. Its standard cells take 2.587 mm2 (148,457 cells, fill and SRAMs not counted), against 2.072 mm2 (125,777 cells) in the synthesized netlist, so the layout adds 0.515 mm2 and 22,680 cells. The 21 SRAMs add 1.962 mm2 at every stage. Release 1.0 is layout L32 of commit 28c6989, with four lanes and 13 SRAMs.

Method
------

``make area`` books every cell of the netlist and of each stage to one category, as the note *Area of layout L24 from synthesis to the repaired layout* describes. The scripts of commit 8493bff were used for both layouts, since they also know the repeaters and the SRAM pin buffers of the eight-lane flow. For L39 the breakdown ran on the build folder that holds L39, and a second run with ``-o`` on every input, as below for release 1.0, gave the same table:

.. code-block:: text

   make area AREA=<area folder> AREA_STAGES="3_place 4_cts 5_grt 6_final 7_eco"

For release 1.0 we built L32 again in a clean clone of 28c6989 with an empty build folder, whose Makefile also names ``7_eco`` as the last stage (``FINAL``). ``make gds THREADS=6`` took 15.5 min on 2026-12-25. The breakdown then ran from the working tree of 8493bff, with ``-o`` on every input so that make did not rebuild them from that tree's sources:

.. code-block:: text

   make area BUILD=<1.0 build>/epidote_rip AREA=<area folder> AREA_STAGES="3_place 4_cts 5_grt 6_final 7_eco" \
       -o <1.0 build>/epidote_rip/1_synth.v -o <1.0 build>/epidote_rip/3_place.odb -o <1.0 build>/epidote_rip/4_cts.odb \
       -o <1.0 build>/epidote_rip/5_grt.odb -o <1.0 build>/epidote_rip/6_final.odb -o <1.0 build>/epidote_rip/7_eco.odb

Every stage of both layouts passed with no unclassified cell. The rebuilt L32 agrees with the records of release 1.0 and run S5 wherever they give a figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record of L32
     - Rebuilt from 28c6989
   * - standard cells, ``cell_area_um2``
     - 3.4581e+06 (3.458 mm2, 197,015 cells)
     - 3,458,148 um2 (197,015 cells)
   * - cells and SRAMs
     - 4.650 mm2
     - 4,650,492 um2
   * - instances compared by LVS, with fill
     - 363,510
     - 363,510 components in the DEF
   * - routed repair, setup and hold
     - +0.110 ns, +0.012 ns
     - +0.110 ns, +0.012 ns

No DEF of L32 was kept, so the two could not be compared byte for byte.

Breakdown of L39
----------------

Area in um2, with the cell count in parentheses. ``4_cts`` includes the shift hold session. Rows of kind "change" (scan conversion and sizing) count the synthesized cells whose master changed and book only the area that the change added.

.. list-table::
   :header-rows: 1

   * - Category
     - synthesis
     - 3_place
     - 4_cts
     - 5_grt
     - 6_final
     - 7_eco
     - growth
   * - flops from synthesis
     - 1,128,501 (23,035)
     - 1,128,501 (23,035)
     - 1,128,501 (23,035)
     - 1,128,501 (23,035)
     - 1,128,501 (23,035)
     - 1,128,501 (23,035)
     - +0
   * - clock gates from synthesis
     - 12,060 (391)
     - 12,060 (391)
     - 12,060 (391)
     - 12,060 (391)
     - 12,060 (391)
     - 12,060 (391)
     - +0
   * - combinational logic from synthesis
     - 931,433 (102,349)
     - 814,731 (89,109)
     - 803,253 (87,979)
     - 803,168 (87,969)
     - 803,168 (87,969)
     - 803,168 (87,969)
     - -128,265
   * - scan conversion of the flops
     - 0 (0)
     - 334,358 (23,035)
     - 334,358 (23,035)
     - 334,358 (23,035)
     - 334,358 (23,035)
     - 334,358 (23,035)
     - +334,358
   * - clock tree buffers
     - 0 (0)
     - 0 (0)
     - 5,951 (179)
     - 5,951 (179)
     - 5,951 (179)
     - 5,951 (179)
     - +5,951
   * - clock tree inverters
     - 0 (0)
     - 0 (0)
     - 46,808 (4,035)
     - 46,808 (4,035)
     - 46,808 (4,035)
     - 46,808 (4,035)
     - +46,808
   * - reg_clk delay chain
     - 0 (0)
     - 0 (0)
     - 174 (12)
     - 174 (12)
     - 174 (12)
     - 189 (13)
     - +189
   * - core reset tree
     - 0 (0)
     - 8,825 (521)
     - 8,825 (521)
     - 8,825 (521)
     - 8,825 (521)
     - 8,825 (521)
     - +8,825
   * - port buffers
     - 0 (0)
     - 6,154 (830)
     - 6,532 (830)
     - 6,555 (830)
     - 6,555 (830)
     - 6,701 (830)
     - +6,701
   * - scan output gates
     - 0 (0)
     - 145 (16)
     - 145 (16)
     - 145 (16)
     - 145 (16)
     - 145 (16)
     - +145
   * - setup repair buffers
     - 0 (0)
     - 119,850 (17,316)
     - 116,125 (16,998)
     - 119,770 (17,257)
     - 119,770 (17,257)
     - 119,779 (17,257)
     - +119,779
   * - setup repair, rebuilt logic
     - 0 (0)
     - 5,316 (568)
     - 13,748 (1,441)
     - 14,009 (1,457)
     - 14,009 (1,457)
     - 14,009 (1,457)
     - +14,009
   * - sizing of synthesized cells
     - 0 (0)
     - -194 (442)
     - 125 (461)
     - 666 (691)
     - 666 (691)
     - 666 (691)
     - +666
   * - slew, load and fanout buffers
     - 0 (0)
     - 37,946 (5,181)
     - 37,221 (5,008)
     - 42,539 (5,659)
     - 42,539 (5,659)
     - 42,620 (5,663)
     - +42,620
   * - repeaters on long wires
     - 0 (0)
     - 4,284 (516)
     - 3,977 (489)
     - 3,928 (464)
     - 3,928 (464)
     - 3,950 (464)
     - +3,950
   * - hold repair buffers
     - 0 (0)
     - 0 (0)
     - 1,214 (159)
     - 1,346 (174)
     - 1,346 (174)
     - 2,357 (302)
     - +2,357
   * - hold repair delay cells
     - 0 (0)
     - 58 (4)
     - 17,455 (1,091)
     - 17,395 (1,088)
     - 17,395 (1,088)
     - 21,332 (1,354)
     - +21,332
   * - tie cells
     - 15 (2)
     - 36,063 (4,969)
     - 36,063 (4,969)
     - 36,063 (4,969)
     - 36,063 (4,969)
     - 36,063 (4,969)
     - +36,048
   * - antenna diodes
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 11 (2)
     - 11 (2)
     - +11
   * - fill
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 1,702,586 (183,533)
     - 1,702,575 (183,533)
     - 1,697,355 (183,252)
     - +1,697,355
   * - SRAM macros
     - 1,962,477 (21)
     - 1,962,477 (21)
     - 1,962,477 (21)
     - 1,962,477 (21)
     - 1,962,477 (21)
     - 1,962,477 (21)
     - +0
   * - standard cells without fill
     - 2,072,009 (125,777)
     - 2,508,098 (142,456)
     - 2,572,534 (147,153)
     - 2,582,261 (148,056)
     - 2,582,272 (148,058)
     - 2,587,492 (148,457)
     - +515,484

Release 1.0 against release 2.0
-------------------------------

Area in um2, with the cell count in parentheses, of the synthesized netlist and the last stage (``7_eco``) of L32 and L39.

.. list-table::
   :header-rows: 1

   * - Category
     - 1.0 synthesis
     - 1.0 final
     - 2.0 synthesis
     - 2.0 final
   * - flops from synthesis
     - 1,492,319 (30,462)
     - 1,492,319 (30,462)
     - 1,128,501 (23,035)
     - 1,128,501 (23,035)
   * - clock gates from synthesis
     - 3,979 (129)
     - 3,979 (129)
     - 12,060 (391)
     - 12,060 (391)
   * - combinational logic from synthesis
     - 1,213,188 (130,753)
     - 975,857 (107,835)
     - 931,433 (102,349)
     - 803,168 (87,969)
   * - scan conversion of the flops
     - 0 (0)
     - 442,162 (30,462)
     - 0 (0)
     - 334,358 (23,035)
   * - clock tree buffers
     - 0 (0)
     - 56,014 (2,583)
     - 0 (0)
     - 5,951 (179)
   * - clock tree inverters
     - 0 (0)
     - 79,128 (3,922)
     - 0 (0)
     - 46,808 (4,035)
   * - reg_clk delay chain
     - 0 (0)
     - 261 (18)
     - 0 (0)
     - 189 (13)
   * - always-on clk delay chain
     - 0 (0)
     - 29 (2)
     - 0 (0)
     - 0 (0)
   * - core reset tree
     - 0 (0)
     - 4,521 (262)
     - 0 (0)
     - 8,825 (521)
   * - port buffers
     - 0 (0)
     - 7,198 (829)
     - 0 (0)
     - 6,701 (830)
   * - scan output gates
     - 0 (0)
     - 160 (16)
     - 0 (0)
     - 145 (16)
   * - setup repair buffers
     - 0 (0)
     - 273,022 (36,950)
     - 0 (0)
     - 119,779 (17,257)
   * - setup repair, rebuilt logic
     - 0 (0)
     - 7,323 (774)
     - 0 (0)
     - 14,009 (1,457)
   * - sizing of synthesized cells
     - 0 (0)
     - 548 (945)
     - 0 (0)
     - 666 (691)
   * - slew, load and fanout buffers
     - 0 (0)
     - 59,091 (7,776)
     - 0 (0)
     - 42,620 (5,663)
   * - repeaters on long wires
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 3,950 (464)
   * - hold repair buffers
     - 0 (0)
     - 3,703 (449)
     - 0 (0)
     - 2,357 (302)
   * - hold repair delay cells
     - 0 (0)
     - 31,690 (2,091)
     - 0 (0)
     - 21,332 (1,354)
   * - tie cells
     - 15 (2)
     - 21,062 (2,902)
     - 15 (2)
     - 36,063 (4,969)
   * - antenna diodes
     - 0 (0)
     - 82 (15)
     - 0 (0)
     - 11 (2)
   * - fill
     - 0 (0)
     - 1,425,177 (166,482)
     - 0 (0)
     - 1,697,355 (183,252)
   * - SRAM macros
     - 1,192,344 (13)
     - 1,192,344 (13)
     - 1,962,477 (21)
     - 1,962,477 (21)
   * - standard cells without fill
     - 2,709,500 (161,346)
     - 3,458,148 (197,015)
     - 2,072,009 (125,777)
     - 2,587,492 (148,457)

Where the growth comes from
---------------------------

The 0.515 mm2 that L39 adds to its netlist splits as follows:

- Scan conversion, 0.334 mm2 (65%). Each of the 23,035 flops becomes its scan twin in the floorplan stage.
- Setup repair, 0.134 mm2 (26%), in 17,257 buffers and inverters and 1,457 cells of rebuilt logic. Most of it stands after placement, where the placer's timing-driven repair first added 0.128 mm2 and then took 0.011 mm2 back.
- Clock trees, 0.053 mm2, in 4,214 buffers and inverters.
- Slew, load and fanout buffers and the repeaters on long wires, 0.047 mm2 in 6,127 cells. Of these, 3,394 buffer ``scan_en``.
- Tie cells, 0.036 mm2 in 4,969 cells, of which 4,957 each drive a single SRAM pin.
- Hold repair, 0.024 mm2 in 1,656 cells. The tree stage and its shift session added 1,244 of them and the two sessions of the routed repair 394.
- The core reset tree, port buffers, scan output gates, the reg_clk delay chain, sizing and two antenna diodes, 0.017 mm2 together.

Placement and repair take out 14,380 synthesized cells (0.128 mm2), mostly the buffers that synthesis had put on unplaced nets.

Release 1.0 grew by 0.749 mm2 and 35,669 cells from a larger netlist (2.710 mm2, 30,462 flops). Against it, L39 has less than half the setup repair (0.134 against 0.280 mm2) and 39% of the clock tree area (0.053 against 0.135 mm2), with 7,427 fewer flops to clock. The hold repair fell from 0.035 to 0.024 mm2. The tie cells rose from 0.021 to 0.036 mm2, because 21 SRAMs now have their unused pins tied where 1.0 had 13.

Cells without a function
------------------------

To find the cells that no check needs, we timed L39 on sign-off's extraction of it, one session of the layout tool per mode (``func``, ``shift``, ``standby``), each with the slow, fast and ``fast_kit`` corners, set up as the flow's timer correlation sets up its sessions. These sessions ran in a clean clone of c719b1d and are not part of the flow. They added the routed repair's own hold margins, 0.15 ns at the SRAM clock pins and data inputs timed 0.1 ns early, so that a cell is judged as the repair judged it. In ``func`` they gave setup +0.207 ns, as S12 did, and hold +0.005 ns with those margins. Each cell's pins gave the worst setup and hold slack through it and its own delay. Connectivity, places and the stage at which each cell first appears were taken from the DEFs of ``3_place`` to ``7_eco``.

A set of cells was then tried by removing it from L39 in such a session. Extracted values were kept for every net that the removal did not touch, and the changed nets were estimated on incremental global routes, as the routed repair does. Setup, hold and the slew, load and fanout limits were compared before and after, in all three modes.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Added by
     - Evidence
   * - Tie cells at SRAM pins beyond one per eight neighbouring pins within 100 um
     - 4,317
     - 31,331
     - first ``repair_design`` of the placement stage
     - tried and routed: sign-off's slack and electrical checks pass
   * - Buffer trees on constant flop pins, less the ties that would replace them
     - about 600 net (3,656 buffers and inverters)
     - about 2,800 net (24,990 gross)
     - timing-driven global placement
     - counted, one routed try
   * - Repair buffers on slack and short nets, strict limits
     - 81
     - 633
     - placement, global route, tree stage
     - tried: worst slacks unchanged, no violation
   * - Repair buffers on slack and short nets, loose limits
     - 987
     - 7,267
     - mostly the global-route repair (522) and placement (419)
     - tried: checks pass, but ``func`` setup falls to +0.079 ns
   * - Hold cells that leave 0.05 ns of hold slack
     - 94
     - 1,043
     - tree stage (91)
     - estimate only, 8 of them tried
   * - Single-load buffer and inverter pairs within 10 um
     - 201
     - 1,354
     - placement (138)
     - not tried
   * - Repeaters whose net now spans under 1,000 um
     - 87
     - 749
     - placement
     - not tried

The rows overlap a little (the 81 are part of the 987, and some pairs are too), so they do not add up.

**Tie cells at the SRAM pins.** Every tied SRAM pin has a tie cell of its own: 4,957 ties, each with one load and standing side by side along the macro edges (for example ``u_core.g_lane[2].u_lane.u_buffer_1.u_macro_26715``, ``_26716``, ``_26717`` and ``_26724``, four ``tielo`` cells within 13 um, each for one BIST pin of the same macro). The placement stage's own step puts one tie beside each group of up to eight tied pins (638 ties), but the first ``repair_design`` of that stage splits them into one tie per pin and adds 4,319 ties. No later step needs them, since tie nets carry no timed path and a group of eight neighbouring pins spans 27 um in the median and 71 um at the 90th percentile. When we grouped L39's ties by eight along each edge again (650 ties), placement estimates showed no slew, load or fanout violation, and a further ``repair_design``, with and without ``-max_wire_length 1000``, left the groups as they were on the routed layout. We then made the change on L39 itself, with groups of up to eight neighbouring pins within 100 um, and routed the 633 changed nets as the routed repair does. That took out 4,317 ties (31,331 um2), and detailed routing and the antenna check found no violation. Sign-off's parasitics, slack and electrical checks on that layout (``--only parasitics,slack,electrical``, 6.2 min) passed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 364 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  slack        63 of 63 items passed, 369 s
   figures: period_ns=6.451 setup_slack_ns=0.2091 hold_slack_ns=0.062685

Against S12 on L39 (+0.2065 and +0.0626 ns) setup and hold are unchanged within 3 ps, and the worst slew stays at ``u_core.g_lane[7].u_lane.u_buffer_0.u_macro/A_ADDR[1]`` (0.429 ns against a limit of 0.595 ns), which no tie drives. Without a cap the widest group spans 338 um, so a group is closed at 100 um, as in the trial, to keep the tie nets short at the SRAM pins. The change that the flow now makes is below.

**Buffer trees on constant pins.** Synthesis ties every constant pin to one of two tie cells, and the high one reaches 20,504 pins. Once the SRAM pins have their own ties, these two nets hold ``RESET_B`` high on 20,456 flops that need no reset (every flop of the kit has one) and hold ``D`` on 116 more. The placer's timing-driven repair builds a tree of 3,608 buffers and inverters under them, named like setup repair (``rebuffer2604``, a ``buf_1`` that holds ``RESET_B`` high on seven flops of lane 5). With the later fanout and repeater buffers on the same nets, 3,656 cells (0.025 mm2) carry a constant, and only the fanout limit of 8 applies to them. Ties in their place save little, because the loads are spread among other logic and eight of them rarely stand close together. Ties of up to eight loads within squares of 40 um would need 3,674 cells, more than the trees have, and within 60 um 3,071 cells (0.022 mm2), which saves about 600 cells and 0.003 mm2 for wires of up to 120 um. A first routed try that grouped the loads along single rows within 60 um needed 9,202 ties. We propose no change.

**Repair buffers.** Of the 13,659 setup repair buffers and inverters that do not carry a constant, 13,303 lie on paths with at least 1 ns of setup slack, but 9,585 of these cannot go without raising their driver above the fanout limit of 8. They split fanout for the placer's timing-driven repair and are needed. The global-route stage adds 605 fanout buffers of its own, with a margin for the routes to come, although it finds only 2 slew and 39 load violations. We tried two sets. With at least 1.5 ns of setup slack, 0.1 ns of hold slack left after the cell's own delay, a driver that keeps 6 loads or fewer, a merged net under 100 um and no SRAM pin or port within one cell, 81 cells (633 um2) came out with every worst slack unchanged and no violation. With 1 ns, 0.05 ns, 8 loads and 150 um, 987 cells (7,267 um2) came out with no violation in any mode, but setup in ``func`` fell from +0.207 to +0.079 ns, most likely because the drivers' other paths take the added load. Neither saving is worth a change of the flow.

**Hold cells.** Under the repair's margins the median hold slack through the 1,656 hold cells is 0.078 ns, so nearly all are needed. Only 94 (1,043 um2, 91 of them from the tree stage) would leave 0.05 ns without them, and of those only 8 drive few enough loads away from the SRAMs to be tried. Without the margins, as sign-off's checks alone see it, 372 cells (4,133 um2) would leave 0.05 ns. These margins are deliberate, so we propose no change.

**Pairs, repeaters and the fill rows.** 201 buffers and inverters drive only another buffer or inverter within 10 um. Of these, 43 are pairs of inverters (34 from setup repair) and 48 begin with a hold cell, which is there for its delay. 87 of the 457 repeaters that ``repair_design -max_wire_length 1000`` puts in at placement now sit on nets that span less than 1,000 um, 6 of them under 200 um, because detailed placement and the domain upkeep moved their loads. The placement stage keeps them also to spread the current of the input buffers, which no timing check shows, so we left them. The fill row holds only the kit's four fill cells (183,252), and the antenna row two diodes (11 um2) from the router, with which the routed repair's antenna check finds no violation. The kit has no tap cells.

Change made, and the release layout
-----------------------------------

The tie cells were changed at their cause (commit 5b904a5). The placement stage's own step now closes a group at eight pins or 100 um, and holds each tie net from repair, which otherwise split it. The release layout L40, which sign-off runs S13 and S14 built and trial T8 before them, has 649 tie cells against 4,969 in L39. ``make area`` on T8's build folder, whose final DEF is byte for byte L40's, gave the last stage below, in um2 with the cell count in parentheses:

.. list-table::
   :header-rows: 1

   * - Category
     - L39, ``7_eco``
     - L40, ``7_eco``
   * - flops from synthesis
     - 1,128,501 (23,035)
     - 1,128,501 (23,035)
   * - clock gates from synthesis
     - 12,060 (391)
     - 12,060 (391)
   * - combinational logic from synthesis
     - 803,168 (87,969)
     - 817,765 (89,435)
   * - scan conversion of the flops
     - 334,358 (23,035)
     - 334,358 (23,035)
   * - clock tree buffers and inverters
     - 52,759 (4,214)
     - 66,470 (4,370)
   * - reg_clk and always-on clk delay chains
     - 189 (13)
     - 189 (13)
   * - core reset tree
     - 8,825 (521)
     - 8,898 (527)
   * - port buffers and scan output gates
     - 6,846 (846)
     - 6,762 (846)
   * - setup repair, buffers and rebuilt logic
     - 133,788 (18,714)
     - 128,209 (18,603)
   * - sizing of synthesized cells
     - 666 (691)
     - 285 (619)
   * - slew, load and fanout buffers
     - 42,620 (5,663)
     - 39,681 (5,246)
   * - repeaters on long wires
     - 3,950 (464)
     - 6,160 (758)
   * - hold repair
     - 23,689 (1,656)
     - 21,359 (1,464)
   * - tie cells
     - 36,063 (4,969)
     - 4,710 (649)
   * - antenna diodes
     - 11 (2)
     - 5 (1)
   * - standard cells without fill
     - 2,587,492 (148,457)
     - 2,575,412 (145,338)

The ties took 31,353 um2 and 4,320 cells off. Other rows moved with the placement, which the changed ties and the spaced bus repeaters (record *Bus repeaters along their wires*) made different: the clock trees came out with 3,071 buffers and 1,299 inverters against 179 and 4,035 (13,711 um2 more), synthesis kept 1,466 more of its own cells, and the repeaters on long wires rose to 758, two on each ``bus_in`` bit and one on each ``bus_out`` bit. In all L40 places 145,338 cells in 2.575 mm2, 3,119 cells and 0.012 mm2 fewer than L39, and adds 0.503 mm2 to its netlist.

Not checked
-----------

- The trial on L39 made the tie grouping on the routed layout. The flow's change was then run through every stage in trials T6 and T8 and in the release runs, whose whole sign-off covers it.
- The ties for the constant flop pins were counted from the DEF. Only the row-wise grouping was routed, and none was timed.
- The trials timed changed nets on global-route estimates, not on an extraction of a routed change. The typical corner was not timed. The hold estimates subtract a cell's own fast-corner delay and leave out its changed wire.
- Which paths lost setup in the larger trial was not traced.
- The repeaters and the single-load pairs were only counted.
