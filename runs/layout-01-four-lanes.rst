Floorplan at four lanes, and repair after the scan stitch
==========================================================

Runs L1 and L2, RTL of 8cee916, 130,789 cells synthesized.

Cause
-----

At LANES = 4 the floorplan stopped on its count of span buffers. With the lanes in one column of two facing pairs a half and the placement script unchanged (L1), the layout placed, but setup missed by 3.9 ns. Placement ran no timing repair after the scan stitch, and the worst paths were long wires on weak gates, such as the expander's fetch reading the lane state across the die:

.. code-block:: text

     1    0.173    1.093    0.850    1.390 ^ u_core.u_expander._065909_/X (sg13g2_or2_1)
     1    0.196    2.657    1.999    7.657 v u_core.u_expander._067087_/Y (sg13g2_nand3_1)
                                    -3.939   slack (VIOLATED)

Fix
---

L2 takes out synthesis's 19,780 buffers before global placement, as the placer advised (GPL-9001), and runs ``repair_design`` and ``repair_timing -setup`` after the stitch.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (mm2)
   * - L1
     - -3.939
     - -159.135
     - -0.626
     - 4.034
   * - L2
     - +0.066
     - 0.000
     - -0.645
     - 4.012

Hold is with ideal clocks and is repaired after the trees.
