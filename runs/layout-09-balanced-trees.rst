Closure: port buffers, input hold and one insertion target
==========================================================

Runs L31 and L32, on the frozen outline and the RTL of 6bc9522, made on 2026-12-25. L31 is the flow of commit f8fe9d3, built on a new machine from an empty build folder. L32 is the flow of commit 21ee5cd, built by ``make signoff`` in a clean checkout with an empty build folder, and is the layout of sign-off run S5.

Causes
------

The clean rebuild of L29 at 551c391 failed sign-off on two checks, and L31 then failed the clock-tree check:

- **Port buffers.** The placement stage's port buffering leaves out ports that are constant under the stage's case analysis. With ``test_mode`` at 0, each ``scan_out`` of a switched chain is constant after its gate and clamp, so the 16 ports stayed driven by their clamps, and sign-off's port check failed on all of them.
- **Input hold.** Sign-off found 41 hold misses at the typical corner (-0.051 ns) and 53 at the fast one (-0.076 ns), all from data inputs such as ``obj_tdata[62]`` into the intake. The port budgets count from a reference pin that ``at_mean_arrival`` chooses in each session. The routed repair loads the slow and fast corners together and picks one pin for both, while sign-off loads one corner a run and picks that corner's own. The repair read +0.011 ns on the same paths.
- **Crossings.** On L31 the always-on ``clk`` registers arrived 0.26 ns before the switched ones at the slow corner (means of 2.356 and 2.616 ns, extracted). The switched clock gate stands at the ``clk`` pin, and the tree behind it comes out deeper than the always-on tree beside it once routed, although the tree stage had them within 0.03 ns on its estimates. The ``reg_clk`` chain, balanced to the mean of the ``clk`` registers it meets, then sat 0.36 ns after the earliest of them, and ``make check-clocks`` failed at the slow corner in ``func`` and ``standby``.

Fixes
-----

- The placement stage buffers every output port that is still driven by anything but a buffer after port buffering (16 ports).
- The routed repair takes the early budgets of the data inputs 0.1 ns earlier, so that its hold repair covers either reference pin. Clock, reset and test control inputs keep their budgets.
- A delay chain of tree buffers between the ``clk`` pin and the always-on tree, beside the switched clock gate, brings the always-on registers to the switched registers' mean arrival. It is set at the tree stage on estimates and again on sign-off's extraction in the routed repair, ahead of the ``reg_clk`` chain.
- The ``reg_clk`` chain targets the middle of the earliest and latest ``clk`` register it meets (clock gates left out) in place of their mean, since the check bounds each pair.

The middle alone was tried first, by running L31's routed repair again: it set the same three buffers as the mean had, and the check failed with the same pairs. Only together with the always-on chain did the spread close.

Runs
----

Functional mode, setup at the slow and hold at the fast corner, in ns. Tree and global-route figures are the flow's own on estimates. The routed figures are the flow's timer on sign-off's extraction of the routed layout, before and after the routed repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree setup, hold
     - Global route setup, first and last
     - Routed, before repair
     - After repair, setup and hold
     - Cells changed by the routed repair (shift, func)
     - Hold cells added (tree, global route, routed)
   * - L29
     - +0.263
     - -2.730, -0.517
     - -0.166
     - +0.072, +0.011
     - 369, 119
     - 715, 943, 302 and 59
   * - L31
     - +0.146, +0.031
     - -2.988, +0.181
     - -0.016
     - +0.110, +0.011
     - 69, 29
     - 759, 1,734, 40 and 8
   * - L32
     - +0.146, +0.031
     - -2.988, +0.181
     - -0.016
     - +0.110, +0.012
     - 69, 34
     - 759, 1,734, 40 and 9

L31 and L32 are the same up to the routed repair, since the tree stage found the always-on and switched means within 0.03 ns (2.281 and 2.253 ns) and added no always-on buffer. In L32's routed repair, on extraction:

.. code-block:: text

   clocks: always-on clk mean 2.350 ns, switched clk mean 2.616 ns
   clocks: always-on clk mean 2.494 ns, switched clk mean 2.613 ns
   clocks: always-on clk mean 2.622 ns, switched clk mean 2.613 ns
   eco: switched clk arrives -0.009 ns after always-on clk
   eco: clk arrives -0.055 ns after reg_clk where they meet
   eco: 409 data inputs timed for hold with 0.1 ns of margin
   eco: repaired, changed nets estimated   setup   0.110 ns  tns    0.000 ns  hold   0.012 ns  hold ends    0  slew   0  cap   0
   eco: 34 cells and 68 nets changed, 42 of these nets still had wires

Clock trees
-----------

``make check-clocks`` on sign-off's extraction of the final layout, slow corner, mean insertion delay in ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Always-on ``clk``
     - Switched ``clk``
     - ``reg_clk``
     - Worst crossing pair (slow, fast)
     - Check
   * - L31
     - 2.356
     - 2.616
     - 2.748
     - 0.366, 0.229
     - FAIL at slow in ``func`` and ``standby``
   * - L32
     - 2.678
     - 2.621
     - 2.874
     - 0.193, 0.178
     - PASS in all six scenes

What is not met
---------------

- The three trees are not at one insertion target in L32: ``reg_clk`` arrives about 0.2 ns after the ``clk`` means, within the 0.30 ns bound. The routed repair times the new chain nets without their wires, so once extracted ``reg_clk`` came 0.13 ns and the always-on tree 0.06 ns later than the repair had set them.
- Global-route timing still predicts the routed layout only within 0.20 ns (+0.181 against -0.016 ns), where about 0.1 ns was aimed at. The routed repair changed 69 and 34 cells.
- The global-route stage adds 1,734 hold cells at its 0.04 ns margin, against 49 in the routed repair. Most of them pad ends that the extraction would have met.
