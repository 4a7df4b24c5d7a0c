Area of layout L24 from synthesis to the repaired layout
========================================================

Layout L24 is the repaired layout (``7_eco``) that sign-off run S4 judged, made by the flow of commit 03b21df on the frozen RTL of 79d1003. Its standard cells take 3.684 mm2 (218,635 cells, fill and SRAMs not counted), against 2.710 mm2 (161,256 cells) in the synthesized netlist. Sign-off reports the same 3,684,012 um2 as ``cell_area_um2``. The 13 SRAMs add 1.192 mm2 at every stage.

Method
------

``make area`` runs ``scripts/area_breakdown.tcl`` in the layout tool on the synthesized netlist and on ``$(FINAL).odb``, and ``scripts/area_table.py`` puts the tables side by side in ``$(AREA)/area.txt``. ``AREA_STAGES`` names further stages. We ran it on a copy of L24's build folder, with ``-o`` on each database so that make did not build them again:

.. code-block:: text

   make area BUILD=<copy of L24> AREA=build/area AREA_STAGES="3_place 4_cts 5_grt 6_final 7_eco"

The run on the netlist writes each synthesized cell with its master. A later stage is compared with that list, so a synthesized cell keeps its synthesized area in its own row, and the area that its new master adds is booked to scan conversion or to sizing. Every other cell is told by its name or master:

.. list-table::
   :header-rows: 1

   * - Category
     - Cells
   * - flops, clock gates and logic from synthesis
     - names of the synthesized netlist
   * - scan conversion
     - synthesized ``dfrbp`` flops that are now their ``sdfrbp`` twins, the difference of the two masters
   * - sizing of synthesized cells
     - any other change of master of a synthesized cell
   * - clock tree buffers and inverters
     - ``clkbuf_*`` and the SRAM clock copies ``<macro>_A_clock``, ``<macro>_B_clock``
   * - reg_clk delay chain
     - ``reg_clk_delay_*``
   * - core reset tree
     - ``core_reset_tree_*``
   * - port buffers
     - ``input*``, ``output*``
   * - setup repair
     - ``rebuffer*`` (buffers and inverters), ``remap*`` (rebuilt logic)
   * - slew, load and fanout buffers
     - ``load_slew*``, ``fanout*``, ``max_cap*``
   * - hold repair
     - ``hold*``, split into delay cells (``dlygate``) and buffers
   * - ties, antenna diodes, fill, taps
     - by master, whatever the name
   * - SRAM macros
     - block masters

A cell that fits none of these stops the run with its name listed. No stage of L24 had one. A copy of ``7_eco`` with two added cells (``stray_buffer_0`` and ``u_core.eco_fix_1``) failed as it should, with both cells listed and no table written. The kit has no tap cells, so that row stays empty.

Breakdown
---------

Area in um2, with the cell count in parentheses. The floorplan stage (``2_floorplan``) differs from synthesis only by the scan conversion and is left out.

.. list-table::
   :header-rows: 1

   * - Category (um2, cells)
     - synthesis
     - 3_place
     - 4_cts
     - 5_grt
     - 6_final
     - 7_eco
     - growth
   * - flops from synthesis
     - 1,492,329 (30,462)
     - 1,492,329 (30,462)
     - 1,492,329 (30,462)
     - 1,492,329 (30,462)
     - 1,492,329 (30,462)
     - 1,492,329 (30,462)
     - +0
   * - clock gates from synthesis
     - 3,979 (129)
     - 3,979 (129)
     - 3,979 (129)
     - 3,979 (129)
     - 3,979 (129)
     - 3,979 (129)
     - +0
   * - combinational logic from synthesis
     - 1,213,766 (130,663)
     - 984,045 (108,822)
     - 983,187 (108,738)
     - 983,160 (108,734)
     - 983,160 (108,734)
     - 983,160 (108,734)
     - -230,607
   * - scan conversion of the flops
     - 0 (0)
     - 442,162 (30,462)
     - 442,162 (30,462)
     - 442,162 (30,462)
     - 442,162 (30,462)
     - 442,162 (30,462)
     - +442,162
   * - clock tree buffers
     - 0 (0)
     - 0 (0)
     - 89,729 (3,888)
     - 89,729 (3,888)
     - 89,729 (3,888)
     - 89,729 (3,888)
     - +89,729
   * - clock tree inverters
     - 0 (0)
     - 0 (0)
     - 59,442 (3,602)
     - 59,442 (3,602)
     - 59,442 (3,602)
     - 59,442 (3,602)
     - +59,442
   * - reg_clk delay chain
     - 0 (0)
     - 0 (0)
     - 247 (17)
     - 247 (17)
     - 247 (17)
     - 247 (17)
     - +247
   * - core reset tree
     - 0 (0)
     - 4,966 (292)
     - 4,966 (292)
     - 4,966 (292)
     - 4,966 (292)
     - 4,966 (292)
     - +4,966
   * - port buffers
     - 0 (0)
     - 5,708 (734)
     - 6,207 (734)
     - 6,096 (734)
     - 6,096 (734)
     - 6,098 (734)
     - +6,098
   * - setup repair buffers
     - 0 (0)
     - 255,364 (36,094)
     - 255,752 (36,020)
     - 264,106 (36,427)
     - 264,106 (36,427)
     - 301,715 (38,938)
     - +301,715
   * - setup repair, rebuilt logic
     - 0 (0)
     - 5,574 (582)
     - 6,586 (682)
     - 6,735 (680)
     - 6,735 (680)
     - 6,708 (680)
     - +6,708
   * - sizing of synthesized cells
     - 0 (0)
     - 212 (1,236)
     - 419 (1,312)
     - 1,188 (1,514)
     - 1,188 (1,514)
     - 1,168 (1,548)
     - +1,168
   * - slew, load and fanout buffers
     - 0 (0)
     - 42,675 (5,689)
     - 44,092 (5,863)
     - 53,893 (7,085)
     - 53,893 (7,085)
     - 54,405 (7,091)
     - +54,405
   * - hold repair buffers
     - 0 (0)
     - 60 (8)
     - 15,306 (1,885)
     - 73,897 (10,079)
     - 73,897 (10,079)
     - 100,683 (13,665)
     - +100,683
   * - hold repair delay cells
     - 0 (0)
     - 613 (39)
     - 58,433 (3,823)
     - 113,638 (7,284)
     - 113,638 (7,284)
     - 115,726 (7,421)
     - +115,726
   * - tie cells
     - 15 (2)
     - 21,054 (2,901)
     - 21,054 (2,901)
     - 21,054 (2,901)
     - 21,054 (2,901)
     - 21,054 (2,901)
     - +21,040
   * - antenna diodes
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 397 (73)
     - 441 (81)
     - +441
   * - fill
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 1,266,703 (149,070)
     - 1,266,306 (149,131)
     - 1,199,313 (143,019)
     - +1,199,313
   * - SRAM macros
     - 1,192,344 (13)
     - 1,192,344 (13)
     - 1,192,344 (13)
     - 1,192,344 (13)
     - 1,192,344 (13)
     - 1,192,344 (13)
     - +0
   * - standard cells without fill
     - 2,710,089 (161,256)
     - 3,258,742 (185,752)
     - 3,483,891 (199,036)
     - 3,616,622 (212,314)
     - 3,617,019 (212,387)
     - 3,684,012 (218,635)
     - +973,923

Where the growth comes from
---------------------------

The 0.974 mm2 of growth splits as follows:

- Scan conversion, 0.442 mm2 (45%). Every one of the 30,462 flops becomes its scan twin in the floorplan stage, 14.5 um2 larger.
- Setup repair, 0.308 mm2 (32%), of which 0.261 mm2 were in place after placement. The placer's timing-driven repair kept 0.237 mm2 of buffers and sizes (+8.26%), and the repair stage on the routed layout added 2,511 buffers (0.038 mm2).
- Hold repair, 0.216 mm2 (22%), in 21,086 cells: 47 from placement, 5,661 from the clock tree and shift sessions, 11,655 on global routes and 3,723 in the repair stage.
- Clock trees, 0.149 mm2, in 7,490 buffers and inverters.
- Slew, load and fanout buffers, 0.054 mm2, and tie cells, 0.021 mm2.
- Port buffers, the core reset tree and the reg_clk delay chain together, 0.011 mm2.

Against this, placement and repair take out 21,929 synthesized cells (0.231 mm2), 20,033 of them buffers that synthesis had put on the unplaced nets.

What no check needs
-------------------

To find cells that no check needs, we timed L24 the way sign-off does: one session of the layout tool per mode (``func``, ``shift``) and corner (slow, typical, fast), with sign-off's cell views and its extraction of L24 from run S4. Each cell's output pin gave the worst slack through it, and each single-input cell its own delay. These sessions were run once for this note and are not part of the flow. They agree with S4:

.. list-table::
   :header-rows: 1

   * - Check
     - S4
     - Sessions, sign-off's views
     - Sessions, the kit's views
   * - setup, ``func``, slow corner
     - +0.045 ns
     - +0.046 ns
     - -0.147 ns
   * - hold, ``func``, fast corner
     - -0.099 ns
     - -0.099 ns
     - -0.106 ns
   * - hold, ``func``, typical corner
     - -0.006 ns
     - -0.005 ns
     - -0.015 ns

The flow of L24 timed with the kit's views (revision 0.1.4), in which L24 misses setup by 0.147 ns on sign-off's extraction. The figures below are given for both sets of views where they differ much.

Candidates, largest first:

- **Hold repair cells.** The hold slack through them is large at sign-off. Their median slack at the fast corner is 0.31 ns for the cells added with the clock trees, 0.24 ns for those added on global routes and 0.22 ns for those of the repair stage, where one buffer takes 0.045 ns and the longest delay cell 0.25 ns. Hold cells in series were taken as one group, and cells of a group were dropped, largest area per delay first, while the group's worst slack less the dropped delays kept 0.05 ns at the fast and typical corners, in both modes. By that estimate 18,635 of the 21,086 cells (0.177 mm2) are not needed with sign-off's views, and 15,788 (0.141 mm2) with the kit's. With 0.1 ns kept, the figures are 15,980 (0.146 mm2) and 8,648 (0.072 mm2). Most come from global routing (11,482 cells, 0.103 mm2), where hold was repaired with a margin of 0.08 ns on global-route estimates. The extraction of the routed layout does not confirm most of that need. In the repair stage, the hold repair found 3 ends that missed and inserted 3,721 hold buffers. Of the 3,723 hold cells that stage added, 3,713 are not needed by this estimate.
- **Setup repair buffers on paths with time to spare.** Of the 20,971 setup repair buffers, 17,199 (0.140 mm2) lie on paths with at least 1.0 ns of setup slack at the slow corner and 0.1 ns of hold. Removing 4,743 of them (0.042 mm2, 3,720 from placement) would leave their drivers within the fanout limit of 8. Their slew and load were not checked. The 17,910 setup repair inverters come in pairs and were not judged.
- **Oversized cells.** 9,722 cells with a drive above 1, outside the clock and reset trees, lie on paths with at least 1.0 ns of setup slack and 0.1 ns of hold. At drive 1 they would take 0.036 mm2 less, 0.030 mm2 of it in setup repair buffers. Slew and load were not checked.
- **Tie cells.** 2,893 of the 2,901 tie cells drive a single SRAM pin each. The placement stage puts one tie beside each group of up to eight tied SRAM pins (374 ties), and the repair that follows adds 2,525 more. Ties shared by eight neighbouring pins, as placed, would save 0.018 mm2 if the SRAM pins' slew limit holds.
- **Slew, load and fanout buffers.** 6,598 of them (0.050 mm2) lie on paths with at least 1.0 ns of setup slack and 0.1 ns of hold, and 1,983 (0.016 mm2) could go within the fanout limit. Whether the slew and load limits still hold without them was not checked.

The hold cells are the one large candidate that a timing check alone can settle. None of these was removed and timed again here, so each is a trial to be judged by sign-off.

We did not count the scan conversion, the clock trees, the port buffers or the reset tree as candidates, because checks of their own ask for them (the scan shift, the clock checks and sign-off's port check).

L32 against L24
---------------

``make area AREA_STAGES="3_place 4_cts 5_grt 6_final 7_eco"`` on L32, the layout of sign-off run S5 (flow of commit 21ee5cd, RTL of 6bc9522), in the clean checkout of that run. Its standard cells take 3.458 mm2 in 197,015 cells, as sign-off's ``cell_area_um2`` gives. Area in um2 of the final stage, with the cell count in parentheses:

.. list-table::
   :header-rows: 1

   * - Category
     - L24
     - L32
     - Change
   * - hold repair buffers
     - 100,683 (13,665)
     - 3,703 (449)
     - -96,980
   * - hold repair delay cells
     - 115,726 (7,421)
     - 31,690 (2,091)
     - -84,036
   * - setup repair buffers and rebuilt logic
     - 308,423 (39,618)
     - 280,345 (37,724)
     - -28,078
   * - slew, load and fanout buffers
     - 54,405 (7,091)
     - 59,091 (7,776)
     - +4,686
   * - clock tree buffers and inverters
     - 149,171 (7,490)
     - 135,142 (6,505)
     - -14,029
   * - delay chains (``reg_clk``, always-on ``clk``)
     - 247 (17)
     - 290 (20)
     - +43
   * - port buffers and scan output gates
     - 6,098 (734)
     - 7,358 (845)
     - +1,260
   * - tie cells
     - 21,054 (2,901)
     - 21,062 (2,902)
     - +8
   * - antenna diodes
     - 441 (81)
     - 82 (15)
     - -359
   * - standard cells without fill
     - 3,684,012 (218,635)
     - 3,458,148 (197,015)
     - -225,864

The hold cells fell from 21,086 (0.216 mm2) to 2,540 (0.035 mm2): 2 in placement, 759 in the tree stage, 1,730 on global routes and 49 in the two sessions of the routed repair, by the stage columns of the same table. Hold repair now mends only ends under its margin, and the routed repair adds 49 cells where L24's added 3,723. Utilization of the core, SRAMs included, is 75.0% against 79%.

The other candidates of L24 were not taken up: the setup repair buffers on paths with time to spare, the oversized cells, the single-pin tie cells and the slew buffers. L32's tie cells are again one for nearly every tied SRAM pin (2,902 for 0.021 mm2).

Not checked
-----------

- The removal estimates subtract a cell's own delay from the slack through it. They leave out the changed wire and the changed load on the driver.
- No slew, load or fanout check was run without the candidate cells, except the fanout count.
- The slow corner was used for setup and the fast and typical corners for hold. The standby mode was not timed.
- The area reports in L24's copied ``reports/`` folder date from earlier runs and were not used.
