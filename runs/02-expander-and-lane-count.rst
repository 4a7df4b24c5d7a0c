Rebuilt expander and the lane count for release 2.0
===================================================

Release 1.0 held each line a line ahead in a bitmap of toggles, 2 x 64 words of 128 bits. That bitmap was 1.73 of the 2.71 mm2 of synthesized cells, and it kept the design at four lanes. The expander now holds the line ahead in the compact line store of the specification (Expander), and the lane count was set again on the new netlist.

All figures are synthesis's own (``make synth``, slow corner, registers kept), on 2026-12-25. Cell counts include the SRAM macros, and cell area leaves them out.

Expander
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Expander cells
     - Expander area (um2)
     - Of it in flops (um2)
   * - bitmap of release 1.0
     - 6f163bd
     - 8
     - 103,730
     - 1,739,778
     - 952,856
   * - line store, first version
     - fbfce23
     - 4
     - 23,086
     - 391,956
     - 208,208
   * - line store, first version
     - fbfce23
     - 8
     - 23,767
     - 408,424
     - 221,604
   * - counts per line, wide groups gated
     - 1a95d0b
     - 8
     - not kept
     - 379,196
     - not kept
   * - frozen RTL, band gate and plain queue registers
     - 7c51b2b
     - 8
     - 21,938
     - 385,486
     - 209,251

The first version passes the locked bench at four and eight lanes (``line_cycles`` 64) and the expander's unit bench, but at eight lanes it is over the specification's bound of 0.40 mm2. Taking only the current and the next line's counts from the lanes, in place of a copy of every lane's counts, and clock gates on the wide register groups brought it under the bound. The band gate of DR-20 and the span queue's registers on the plain clock, which sign-off's RTL check needed, added 6,300 um2 back. The frozen RTL synthesizes to 125,798 cells, 23,035 of them registers, with 2.071 mm2 of standard cells. Its area grows with the lane count because the gather register and the copies of the lanes' line counts are per lane. From a synthesis of the expander alone at four lanes, the store takes 236,705 um2, the fetch 43,822, the decode 34,993, the writer 32,310, the output and skid registers 19,395 and the prefix XOR 18,439.

Lane count
----------

.. list-table::
   :header-rows: 1

   * - LANES
     - Expander
     - Cells
     - Registers
     - Cell area (mm2)
     - SRAMs
     - Placed cells
   * - 4
     - bitmap (release 1.0, commit 6bc9522)
     - 161,346
     - 30,462
     - 2.710
     - 13
     - 197,015 at the repaired layout L32
   * - 8
     - bitmap (commit 6f163bd)
     - 206,345
     - 38,014
     - 3.415
     - 21
     - not placed
   * - 4
     - line store (fbfce23)
     - 82,302
     - 15,626
     - 1.386
     - 13
     - 92,857
   * - 8
     - line store (fbfce23)
     - 127,652
     - 23,287
     - 2.100
     - 21
     - 143,407

The placed counts come from placements of the same netlists, at four lanes on release 1.0's floorplan and outline (flow of commit d2e36f1) and at eight lanes on the new floorplan (commit c3f238f). A lane is about 11,300 cells synthesized. The rest is about 37,000 cells, of which the expander is 23,000, where the plan counted 19,000 for all of it.

The requirement plans about 105,000 cells and 21 SRAMs as placed, with 1.9 mm2 of cells. Synthesized, the two lane counts lie almost equally far from 105,000 cells (82,302 and 127,652). Placed, four lanes comes nearer on cells alone (92,857 against 143,407). Eight lanes is the only count that gives the 21 SRAMs, its 2.100 mm2 of synthesized cells is nearer the 1.9 mm2 than the 1.386 mm2 of four lanes, and it keeps the merge rate that the requirement plans. Taking cells and SRAMs together, eight lanes is 37% over in cells and exact in SRAMs, where four lanes is 12% under in cells and 38% under in SRAMs. We therefore set LANES = 8 (commit 14a19d2). The ceiling of 210,000 cells holds at either count.

At eight lanes the locked bench passes all twelve runs with ``line_cycles`` 64 and ``band_cycles`` 3,280 over 32-line bands, against 2,732 at four lanes over 16-line bands. The dense workload therefore streams 102.5 cycles a line at eight lanes and 170.8 at four.

Not checked here: placed and routed timing, which the layout runs give.
