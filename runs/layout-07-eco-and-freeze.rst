Repair of the routed layout, and the frozen outline
===================================================

Runs L23 and L24, on the frozen RTL (79d1003) and the frozen outline, with the repair stage on the routed database.

Cause
-----

Sign-off's extraction reads the routed layout worse than the flow's own: in S2 the line bitmap's write into its word clock gates missed by 0.626 ns at sign-off against 0.208 ns in the flow's report, and two span-buffer inputs missed hold by 0.061 ns. S2 also found the scan enable tree's slew over the clock gates' limit (3.04 ns for 2.51), because the functional constraints hold ``scan_en`` at 0 and no repair saw that tree, and a leaf's parent driving 12 pins, where four SRAM clock copies had been hung on one net.

Fix
---

- A repair stage on the routed database (``flow/eco.tcl``, ``make eco``). It reads sign-off's own extraction of the routed layout for the slow and fast corners (``signoff run ... -D stage=6_final --only parasitics``), repairs slew, capacitance, setup (margin 0.1 ns) and hold (margin 0.02 ns), legalizes only new, resized and moved cells with every other cell locked, takes the wires off each net whose pins or cells changed, and routes those nets again in detail. SRAMs on long tie nets get tie cells of their own, and an SRAM whose read still misses is clocked from the net ahead of its clock buffer; in L23 neither was needed.
- The shift session repairs slew and capacitance as well as hold, since only there is ``scan_en`` free.
- An SRAM clock copy hangs only on a net with fewer than eight loads.
- The floorplan takes the outline fixed at RTL freeze.

.. code-block:: text

   eco: before, sign-off extraction        setup  -0.841 ns  tns  -37.605 ns  hold  -0.055 ns  hold ends    3  slew   2  cap   5
   eco: repaired, changed nets estimated   setup   0.115 ns  tns    0.000 ns  hold   0.066 ns  hold ends    0  slew   0  cap   0
   eco: 6688 cells and 11158 nets changed, 2058 of these nets still had wires

The stage added 1,450 buffers and resized 543 cells for setup, and added 3,719 hold buffers. Detailed routing of the changed nets left no violation and no antenna fault. The whole flow from synthesis took 18 min on 8 threads, of which sign-off's extraction run took about 10.

The stage's figures above come from the flow's timer, which reads the kit's cell views (revision 0.1.4), over sign-off's parasitics. Sign-off reads an older copy of the same views (0.1.3). On a routed database from before the two-stage read, sign-off read -0.338 ns of setup where the flow's timer, on the same parasitics, read -0.473 ns, and loaded with the older views it read -0.338 ns as well. The flow's timer is therefore the more pessimistic of the two, and most of the 3,719 hold buffers answer misses that sign-off does not see. Sign-off's own figures for L23 are in the record of run S3.

Run L24
-------

Sign-off of L23 (run S3) passed timing but found 213 ports driven straight from clamps and flops, and three NW.b1 faults 1 um outside the middle of SRAM pin edges. L24 buffers every port after the scan stitch (284 input and 450 output buffers, sized later by repair) and keeps the rows 4 um above and below the SRAMs. It routed with no violation, and the repair stage read:

.. code-block:: text

   eco: before, sign-off extraction        setup  -0.996 ns  tns  -41.467 ns  hold   0.001 ns  hold ends    0  slew   2  cap  12
   eco: repaired, changed nets estimated   setup   0.103 ns  tns    0.000 ns  hold   0.065 ns  hold ends    0  slew   0  cap   0
   eco: 9342 cells and 14975 nets changed, 4050 of these nets still had wires

It added 2,511 buffers for setup and 3,721 hold buffers. The whole flow took 23 min on 8 threads. The own checks pass on L24: floorplan targets, domains (after the check learned that repair may size a clamp up), clock trees, TopMetal2 spacing, the switched-cell list, the four-state run, equivalence, the scan shift through all 18 chains and the clamp simulation.
