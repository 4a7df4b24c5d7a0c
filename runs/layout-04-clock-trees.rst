Clock trees, reg_clk and the hold margins
=========================================

Runs L8 to L10 on the placement of L7, and L17 and L18 on the netlist of 141,506 instances.

Cause
-----

The tree builder balances each clock on its own. In L8 clk reached its registers at 2.52 to 2.63 ns and reg_clk, whose registers all sit in the box, at 0.46 ns, so every path between the two clocks saw 2 ns of skew. L8 also read the shift constraints into the same session for the shift hold repair, and their port delays stayed when the functional constraints were read again (``rst_n`` kept an input delay of 16 ns), so the session's own slack (-15.6 ns) meant nothing.

A hold margin of 0.1 ns at every endpoint, which the SRAMs' inputs need, took 9,621 hold buffers in L9, most of them between neighbouring flops of the scan chains in the line bitmap:

.. code-block:: text

   113 {u_core.u_expander.u_bitmap.g_buffer[1].g_word[4]/SCD}
   111 {u_core.u_expander.u_bitmap.g_buffer[1].g_word[8]/SCD}
   [INFO RSZ-0032] Inserted 9621 hold buffers.

Without a skew bound (L17) the builder spent 0.94 ns of skew on data paths, which gained 0.2 ns at the tree but left clk without one insertion target.

Fix
---

- ``sg13g2_buf_4`` cells, of the kind the trees use, are strung ahead of the reg_clk tree until its mean arrival meets that of clk at the slow corner (13 to 16 cells).
- The shift hold repair runs in its own session from the shift constraints.
- The SRAMs' 0.1 ns is laid on their clock pins as hold uncertainty for the repair session only, and every other endpoint keeps 0.03 ns (L10).
- The skew bound of 0.15 ns is an option of the tree builder of the tools in use, so it stands in ``tools/layout.tcl`` (L18).
- Hold repair keeps 0.3 ns of setup slack, since in L17 a 0.77 ns delay cell on a shared stretch of the line bitmap's read cost that path its setup once routed.

.. list-table::
   :header-rows: 1

   * - Run
     - clk latency (ns)
     - reg_clk mean (ns)
     - Hold buffers
     - WNS after the trees (ns)
     - Hold (ns)
   * - L8
     - 2.52 to 2.63
     - 0.46
     - 4,584
     - not measured
     - not measured
   * - L9
     - 2.42 to 2.55
     - 2.39
     - 9,621
     - -0.039 (in the stage)
     - +0.083 (in the stage)
   * - L10
     - 2.42 to 2.55
     - 2.39
     - 3,843
     - -0.039
     - +0.032
   * - L17
     - 1.61 to 2.55
     - 2.42
     - 3,806
     - +0.172
     - +0.032
   * - L18
     - 2.28 to 2.39
     - 2.27
     - 1,695 and 64 for shift
     - -0.062
     - +0.034

Latencies are the tree builder's at the slow corner, and the means are those that the port budgets count from. After routing, L18's mean arrivals are 2.153 ns for clk and 2.251 ns for reg_clk at the slow corner, 0.984 and 0.956 ns at the fast one.

Not checked
-----------

The trees were not balanced again after routing, where reg_clk ends 0.1 ns late at the slow corner. The clock gate's branch was not looked at by itself.
