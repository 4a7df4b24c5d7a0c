The polarity ECO on the layout of release 2.0
=============================================

Release 2.1 adds ``CTRL.NEGATIVE`` as a functional ECO on layout L40, the repaired layout of release 2.0. The ECO is two scripted stages: ``flow/polarity.tcl`` makes the change on L40 and routes it (stage ``8_0_polarity``), and ``flow/polarity_repair.tcl`` repairs the routed change on sign-off's extraction of it (stage ``8_polarity``). These are the runs that decided how.

The start database
------------------

``make gds THREADS=6`` ran from a clean clone of d501afb, whose RTL and scripts are those of release 2.0 (1112ab8), with an empty build folder and an empty HOME. It took 8 min 5 s and wrote a final DEF whose sha256 is ``03e29155...1ca1ff7f``, the same as that of sign-off run S14. make therefore still builds L40 from 2.0's committed files, and the ECO starts from the released database.

Trials of the change
--------------------

Each trial ran ``make polarity`` on that L40 at six threads. A stage took under a minute, and sign-off's extraction between the stages about four.

E1. The first run stopped when a new register was connected to the core reset tree: ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_reset_tree_0_388_net``. The flow holds the reset tree, so the script now releases a held net or cell for the connection alone.

E2. The stage's own check stopped it: ``polarity: start cells were moved or resized``, with ``moved u_core.u_expander._20027_``, ``_20399_`` and a clock leaf buffer. The router's timing repair moves cells unless they are locked, so every start cell is now locked during repair. The same run estimated setup at -2.249 ns and 47 slew misses, because gates built for the new registers stood at the origin until the end of the stage. Every new cell now stands at its aim when it is made.

E3. Setup read -1.576 ns on the estimates, from ``partial[15]`` round the prefix's seed loop back to ``partial[15]`` (-1.280 ns), with 0.5 to 0.85 ns on each XOR of the prefix's last levels. The XOR gates of the complement had taken the prefix's own nets and removed 15 repair buffers that had fed only the output stage, so the new gates' wires loaded the seed's path. The XOR now reads the net that fed the skid register, behind repair's buffers, and no buffer is removed. Setup read +0.132 ns.

E4. Hold read -0.024 ns at ``fast_kit`` on a new scan link, ``queue[0][173]`` to the new ``msg_negative``, whose net the repair was not allowed to touch. Start nets whose pins the change altered are now open to repair, and -0.015 ns stayed on paths of the start layout whose clock leaves had gained a sink.

E5. The own check with both revisions of the cell views failed on the routed change: ``kit_timing: FAIL, func setup -0.198 ns, func hold -0.030 ns, shift hold -0.030 ns``. The setup path ran from ``partial[27]`` through the prefix and the new XOR (0.297 ns) to ``pix_tdata[123]``. The hold path ran from the new ``first_negative`` to ``frame_last_q[0]``'s scan input, with a launch clock 0.39 ns early: the model's leaf had eight sinks, and the nearest leaf with room was one of another depth of the tree. Sign-off's ``--only slack,electrical`` passed slack (+0.109, +0.033 ns) and failed electrical: ``fanout/shift/fast: 7 pins over; worst core_reset_tree_0_281/X 11 (at most 8)``, where new registers had joined their models' reset nets. A new register now takes the nearest clock leaf and reset net at its model's depth of the tree that has room, and stands beside that leaf's sinks. Gates that read nets of the start layout stand beside those nets' drivers. The nets in the fan-in of the output and skid registers are open to buffering.

E6. With those fixes the stage estimated setup +0.133 ns and hold +0.030 ns, but the check failed again on the routed change at ``func slow_kit setup -0.096 ns``, on the same path. Timed on the start layout's extraction the path had +0.334 ns. On the routed change's own extraction a prefix net's load had grown from 0.051 to 0.069 pF, and its XOR from 0.849 to 1.034 ns, because the router had gone round the new cells. The second stage was added: it reads sign-off's extraction of the routed change and lets repair insert buffers only, with every cell locked. Its first try inserted nothing (``No room was found in the rows for more hold cells``), since the fillers filled the rows. The stage now removes the fillers, legalizes only the repair's cells and fills the rows again. It inserted 85 buffers and inverters, and setup read +0.076 ns at ``slow_kit``. A hold margin of 0.03 ns would have padded 161 ends of the start layout that meet hold by less, so the stage repairs only hold misses, and there were none. In the same run sign-off's frozen check failed on the list of removed cells: ``fail listed: 418 frozen.except names that match no change: FILLER_545_6070, ...``. It leaves fillers out, so the list holds only the other removed cells, none in the end.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, slow_kit (ns)
     - Hold, fast_kit (ns)
     - Electrical
     - Cells added
   * - E5, routed change
     - -0.198
     - -0.030
     - 7 fanout misses
     - 285
   * - E6, routed change
     - -0.096
     - +0.010
     - pass
     - 285
   * - E6 with the repair stage
     - +0.076
     - +0.010
     - pass
     - 370
   * - E7, routed change (a second delay cell)
     - -0.028
     - +0.009
     - pass
     - 286
   * - E7 with the repair stage (layout L41)
     - +0.077
     - +0.009
     - pass
     - 337

The setup and hold figures are those of ``make kit-timing`` on sign-off's extraction, one mode and corner a session, except the routed changes of E7, which are the repair stage's own reading of that extraction. Cells added count no fillers, as sign-off counts them.

E7. The read-back of E6's hand-off netlist with the kit's cell views read -0.02 ns of hold in ``shift`` at the fast corner, now on ``rst_n`` into the first stage of the ``clk`` reset synchronizer (-0.023 ns), behind the core synchronizer's miss that the first delay cell had mended. A second delay cell went to that register's data pin. The routed change then read -0.028 ns at ``slow_kit``, and its repair added 51 cells.

Layout L41
----------

The last trial is layout L41, which run S16 built again from a clean checkout with the same final DEF. Its change stage added 24 registers, 51 gates copied from the cones of the registers they twin, 128 XOR gates, 18 buffers for the flag, 11 read-data gates, 7 gates of the line, readout and message flags, an inverter, the two delay cells of ``rst_n``'s hold and 44 repair cells, 286 cells in all, each on filler sites (419 fillers removed, 170 added where a cell left part of a filler free). No start cell was moved, resized or removed. The repair stage added 51 buffers and inverters. No clock leaf of the model's depth with room lay within 100 um of any of the 23 switched registers' models: the nearest lay 108 to 931 um away, and the registers stand by those leaves' loads. Seventeen of them took the clock nets of three SRAMs (the two span buffers of lane 2 and the band table), which stand at that depth of the tree and had room. ``CTRL.NEGATIVE`` hangs on its model's ``reg_clk`` leaf, which had room.

Own checks on L41 with ``make polarity-checks`` (here from the run at 456d12f, whose layout is L41, and again in run S16) (the frozen list, floorplan, domains, clocks, TopMetal2, bus wires, switched cells, gate-level and scan shift simulation, equivalence, clamp simulation and timing with both revisions) all passed:

::

    frozen_except: PASS, the 0 removed cells are listed
    check_floorplan: PASS, 0 faults
    scan_chains: PASS, 18 chains, 23059 flops, longest 1416, written to .../scansim/chains
    SCAN PASS 18 chains, 2896 shift cycles, at 116080.0 ns
    GATES PASS after 8192 bitmap beats, at 55616.2 ns
    kit_timing: PASS

The equivalence checker proved L41's netlist equal to the patched RTL, with scan held off.

.. list-table:: Timing of L41 with both revisions of the cell views (make kit-timing, run S16)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
     - Setup, slow_kit
     - Hold, fast_kit
   * - func
     - +0.199
     - +0.077
     - +0.077
     - +0.009
   * - standby
     - +0.340
     - +0.077
     - +0.273
     - +0.031
   * - shift
     - +5.978
     - +0.077
     - +5.877
     - +0.009

The clock check's worst register pair across ``clk`` and ``reg_clk`` is 0.136 ns at the slow corner in run S16, against 0.131 ns on L40 in the same run.
