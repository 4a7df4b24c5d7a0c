Core reset tree
===============

Runs L2 to L7. The synchronized core reset leaves the box in the north-east corner and clears 1,129 to 1,175 flops of the switched domain, in every lane and in the expander. The other flops of the netlist have their clear pin tied.

Cause
-----

Repair alone strings the reset's loads into chains. At eight lanes that missed recovery by 0.75 ns. At four lanes a first tree built bottom-up, with each buffer at the centre of its eight loads (L2), met recovery by 0.35 ns, but its arrival reached 5.66 ns: the root sat in the middle of the die, so the reset ran from the north-east corner to the middle and back east to the expander. Repair then sized the tree's buffers down and strung buffers on its long wires. In L5, with the new lane RTL, it sized the root from ``sg13g2_buf_16`` to ``sg13g2_buf_1`` and put 24 buffers on the way to lane 3:

.. code-block:: text

     1    0.005    0.055    0.204    1.134 ^ core_reset_tree_4_0/X (sg13g2_buf_1)
     8    0.058    0.113    0.220    6.979 ^ core_reset_tree_0_3/X (sg13g2_buf_4)
                                    -0.976   slack (VIOLATED)

Fix
---

Each buffer now stands at the corner of its group nearest the source (L4), so that every path runs straight toward its load. Groups hold at most eight loads, the Liberty fanout limit, and span at most 150, 400 and 1,000 um at the lowest three levels. Any tree wire over 400 um gets ``sg13g2_buf_8`` repeaters along its way, and the tree's cells and nets are held against repair (L6). The sizes are ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` above and ``sg13g2_buf_16`` at the top two levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Arrival at the switched loads (ns)
     - Recovery slack (ns)
   * - L2
     - buffers at group centres, repair free on the tree
     - up to 5.66
     - +0.351
   * - L3
     - L2, tree held after repair_design
     - not kept
     - +0.143
   * - L4
     - buffers at the corner nearest the source
     - up to 5.21
     - +0.903
   * - L5
     - L4 with the new lane RTL
     - up to 6.99
     - -0.976
   * - L6
     - own repeaters, tree held from the start
     - up to 4.21
     - +1.811

Arrivals count from the clock edge at the synchronizer with ideal clocks and include its clock-to-output and the bypass multiplexer (about 0.9 ns). In L18 the tree has 266 buffers in five levels and 6 repeaters, and after routing and extraction the switched loads see the reset 4.94 to 6.03 ns after the propagated clock edge, with recovery slack +2.016 ns and removal slack +0.727 ns.

Not checked
-----------

The tree is judged by timing alone. Its cells are not tied to the always-on rows, since every load is switched.
