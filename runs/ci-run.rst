CI run from a clean checkout
============================

``bash .ci/run`` ran once as a whole in a clean checkout of commit 77cac94 (the flow of release 1.0), with an empty build folder and an empty HOME, and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment. It started at 04:24:55 on 2026-12-25, beside the hand-off views of the release checkout and nothing else heavy, and ended with exit 0 after 2,255 s (37.6 min).

Each step's end is the time of its last output file:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - packages and synthesis
     - 04:25:14
     - netlist written
   * - bench, coverage and mutants on the RTL, beside the flow
     - 04:29:19
     - 4 pass, lock not applicable
   * - placement to the routed layout
     - 04:29:27
     - routed
   * - extraction of the routed layout, routed repair and GDS
     - 04:41:00
     - GDS written
   * - early sign-off, equivalence and floorplan targets, side by side
     - 04:42:57
     - pass
   * - layout checks (constrained, sdc, macros, placement, grid, routing, antenna, slack)
     - 05:02:30
     - 8 pass

The layout that CI built gave the same figures as S5 (setup +0.10975 ns, hold +0.012875 ns, 3.4581 mm2 of cells, 14.577 m of wire), so the flow repeats exactly from committed files with its thread count pinned.

The aim of 30 minutes was not met. Two extractions take 11 minutes each, one of the routed layout for the repair and one of the repaired layout for the slack check, and they run one after the other because the second needs the first's result. The function checks already run beside the flow and end in its first five minutes.

Eight lanes
-----------

``bash .ci/run`` ran again as a whole in a clean clone of commit 73347cd (the frozen RTL at eight lanes, with the expander's unit bench added to CI), with an empty build folder, an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment. It started at 11:26:21 on 2026-12-25, alone on the machine, and ended with exit 0 after 1,470 s (24.5 min), within the aim of 30 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - packages and synthesis
     - 11:26:38
     - netlist written
   * - placement to the routed layout
     - 11:30:53
     - routed
   * - bench, coverage and mutants on the RTL, beside the flow
     - 11:32:20
     - 5 pass
   * - the expander's unit bench and its bad input, beside the flow
     - 11:32:28
     - pass
   * - extraction of the routed layout, routed repair and GDS
     - 11:37:21
     - GDS written
   * - equivalence and early sign-off, side by side
     - 11:39:19
     - pass
   * - layout checks (constrained, sdc, macros, placement, grid, routing, antenna, slack)
     - 11:50:50
     - 8 pass

The layout that CI built gave the same figures as sign-off run S9 (setup +0.074587 ns, hold +0.011282 ns, 2.591 mm2 of cells, 9.483 m of wire), so the flow repeats exactly from committed files at eight lanes too. The run is 13 minutes shorter than at four lanes. The routed layout was ready after 4.5 minutes, and the two extractions, the routed repair and the layout checks took most of the rest.

Eight lanes with repeaters and the four-state unit bench
--------------------------------------------------------

``bash .ci/run`` ran twice more in the same way. From a clean clone of 63c6236 (the flow of sign-off run S10) it took 1,170 s (19.5 min), beside the expander's unit bench in a working tree, and ended with exit 0. From a clean clone of 2f3e9a4, where the expander's unit bench runs four-state in the simulator, sweeps every lane and must fail on four bad inputs, it started at 13:56:30 on 2026-12-25, alone on the machine, and ended with exit 0 after 1,177 s (19.6 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - packages and synthesis
     - 13:56:43
     - netlist written
   * - placement to the routed layout
     - 13:59:53
     - routed
   * - bench, coverage and mutants on the RTL, beside the flow
     - 14:01:55
     - 5 pass
   * - the expander's unit bench and its four bad inputs, beside the flow
     - 14:05:03
     - pass, and each bad input fails
   * - extraction of the routed layout, routed repair and GDS
     - 14:05:16
     - GDS written
   * - equivalence and early sign-off, side by side
     - 14:06:44
     - pass
   * - layout checks (constrained, sdc, macros, placement, grid, routing, antenna, slack)
     - 14:16:06
     - 8 pass

Both runs built the layout of S10 (setup +0.20682 ns, hold +0.012118 ns, 2.583 mm2 of cells, 9.607 m of wire). The run is 5 minutes shorter than on 73347cd. The routed layout was ready after 3.4 minutes against 4.5, and the layout checks took 9.4 minutes after the early run against 11.5. Why they were faster was not looked into.

With hold repair for the kit's cell views
-----------------------------------------

``bash .ci/run`` ran again in the same way from a clean clone of 2baaf3e, the flow of sign-off run S12. It started at 15:49:35 on 2026-12-25, alone on the machine but for document edits, and ended with exit 0 after 1,207 s (20.1 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - packages and synthesis
     - 15:49:50
     - netlist written
   * - placement to the routed layout
     - 15:52:54
     - routed
   * - bench, coverage and mutants on the RTL, beside the flow
     - 15:55:05
     - 5 pass
   * - the expander's unit bench and its four bad inputs, beside the flow
     - 15:58:10
     - pass, and each bad input fails
   * - extraction of the routed layout, routed repair and GDS
     - 15:58:33
     - GDS written
   * - equivalence and early sign-off, side by side
     - 16:00:12
     - pass
   * - layout checks (constrained, sdc, macros, placement, grid, routing, antenna, slack)
     - 16:09:40
     - 8 pass

The layout that CI built gave the figures of S12 (setup +0.2065 ns, hold +0.062587 ns, 2.5875 mm2 of cells, 9.612 m of wire).

Release 2.0
-----------

``bash .ci/run`` ran again from a clean clone of ec20b9d, the release commit 1112ab8 with its records, with an empty HOME and no build folder. It started at 20:46 on 2026-12-25, alone on the machine but for document edits, and ended with exit 0 after 1,447 s (24.1 min). CI now also runs the bus wire check.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - packages and synthesis
     - 20:47:09
     - netlist written
   * - placement to the routed layout
     - 20:50:33
     - routed
   * - bench, coverage and mutants on the RTL, beside the flow
     - 20:52:36
     - 5 pass
   * - the expander's unit bench and its four bad inputs, beside the flow
     - 20:56:19
     - pass, and each bad input fails
   * - extraction of the routed layout, routed repair and GDS
     - 20:57:01
     - GDS written
   * - bus wire check
     - 20:57:11
     - pass
   * - equivalence and early sign-off, side by side
     - 20:58:50
     - pass
   * - layout checks (constrained, sdc, macros, placement, grid, routing, antenna, slack)
     - 21:11:00
     - 8 pass

The layout that CI built gave the figures of S14 on L40 (setup +0.19778 ns, hold +0.073387 ns, 2.5754 mm2 of cells, 9.538 m of wire). The run is 4 minutes longer than on 2baaf3e, most of it in the layout checks (12.2 minutes after the early run against 9.4), which were not looked into.

With the polarity ECO of release 2.1
------------------------------------

``bash .ci/run`` now also runs the polarity ECO: the patched bench, its two faulty variants and the patched expander unit bench with its seven bad inputs beside the flow, and the ECO's two stages on the routed layout with the equivalence of their netlist to the patched RTL beside the layout checks. It ran from a clean clone of fbe62a3 (the commit of release 2.1) with an empty build folder and an empty HOME, from 01:25:53 on 2026-12-26, beside run S16 of ``make signoff``, and ended with exit 0 after 1,549 s (25.8 min), within the aim of 30 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - packages and synthesis
     - 01:26:03
     - netlist written
   * - the patched bench and its two faulty variants, beside the flow
     - 01:28:27
     - design, bench and faults pass
   * - placement to the routed layout
     - 01:30:20
     - routed
   * - bench, coverage and mutants on the RTL, beside the flow
     - 01:31:51
     - 5 pass
   * - the expander's unit bench and its four bad inputs, and the patched one with its seven, beside the flow
     - 01:36:04
     - pass, and each bad input fails
   * - extraction of the routed layout, routed repair and GDS
     - 01:36:29
     - GDS written
   * - equivalence and early sign-off, side by side
     - 01:38:09
     - pass
   * - the ECO's two stages with the extraction between them, and the equivalence of its netlist to the patched RTL
     - 01:48:52
     - proved
   * - layout checks (constrained, sdc, macros, placement, grid, routing, antenna, slack)
     - 01:51:36
     - 8 pass

The layout that CI built gave the figures of S16 on L40 (setup +0.19778 ns, 2.5754 mm2 of cells, 9.538 m of wire). The ECO steps ran beside the layout checks, and the run took 1.7 minutes longer than the last one without them (record above), with ``make signoff`` running on the same machine.

Release 3.0
-----------

``bash .ci/run`` ran from a clean clone of d921e37 with an empty HOME, without a build link, from 07:16 to 07:45 on 2026-12-26, beside the release run R4 of the same commit. It ended with exit 0 after 1,735 s (28.9 minutes), within the aim of 30 minutes. CI now runs the faults on the RTL with the bench, coverage and mutants, the expander unit bench's three polarity bad inputs, and on the routed layout the spare check with its twelve bad inputs and the domain check's cases.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - packages and synthesis
     - 07:16:44
     - netlist written
   * - placement to the routed layout
     - 07:21:26
     - routed
   * - lock, design, bench, coverage, mutants and faults on the RTL, beside the flow
     - 07:25:49
     - 6 pass
   * - the expander's unit bench and its seven bad inputs, beside the flow
     - 07:29:39
     - pass, and each bad input fails
   * - extraction of the routed layout, routed repair and GDS
     - 07:30:46
     - GDS written
   * - equivalence and early sign-off, side by side with the checks below
     - 07:33:23
     - pass
   * - floorplan and bus wires, the spare check and its bad inputs, the domain check's cases
     - 07:31:35
     - pass; ``check-spares-cases: 12 bad inputs failed as expected, the final layout passed``
   * - layout checks (constrained, sdc, macros, placement, grid, routing, antenna, slack)
     - 07:45:11
     - 8 pass

The layout that CI built is byte for byte L43 (sha256 ``256fa558...``), with the figures of S17 (setup +0.266317 ns, hold +0.077792 ns, 2.6168 mm2 of cells, 9.706 m of wire).

CI then ran again from a clean clone of c090e75, which adds the spare map, documents and records to d921e37, with nothing else on the machine: exit 0 after 1,241 s (20.7 minutes), on a layout byte for byte L43.

Release 3.1
-----------

CI gained the band lateness ECO: beside the flow, the patched copy's bench with the ECO's two faulty variants (``signoff run signoff/epidote_rip_band_late.toml --only design,bench,faults``), the patched expander unit bench and its bad input without the stretch (``bad-band-wait``) and the patched synthesis; after the flow, the ECO stage on the final layout (``make band-late band-late-compare``) and equivalence of its netlist with the patched RTL.

``bash .ci/run`` from a clean clone of 8bec690 with an empty HOME ended with exit 0 after 1,793 s (29.9 minutes), on 2026-12-26. For its first 21 minutes a ``--release`` run of the ECO's configuration (R5) ran beside it, until the machine ran out of memory and killed R5. The layout CI built is byte for byte L43 (``256fa558...``) and its ECO byte for byte L47 (``2e96b530...``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  faults       2 of 2 items passed, 119 s
   PASS bad-band-wait: the bench fails on one-cycle pauses without the stretch
   nets changed: 60 (26 new), nets removed: 0
   masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The first three lines are the ECO's function, the fourth the patched expander unit bench's bad input after it passed at both lane counts, then the ECO's DEF comparison. Equivalence of the ECO netlist with the patched RTL was proved. Release 3.0's jobs of CI passed as before. With R5 beside it, CI came within 7 s of its aim of 30 minutes. It has not been timed alone at this commit.

Release 3.2
-----------

CI runs one configuration again, release 3.2's, whose layout is the one that ships. The band lateness ECO's jobs are gone. The function job runs the project's bench (``make bench-src`` first) with coverage, mutants and the seven faulty variants, and the unit job adds the expander's bad input without ``frame_sent`` and the intake, lane and always-on unit benches with their bad inputs. The layout items (constraints, SDC, macros, placement, grid, routing, antennas, slack) and the own checks of CI run on that layout.

``bash .ci/run`` from a clean clone of bd04425 with an empty HOME ended with exit 0 after 2,407 s (40.1 minutes), on 2026-12-27, beside run S20, whose flow and own checks (two clamp simulations among them) shared the machine throughout. The layout it built is byte for byte L50 (``6c69db3b...``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 520 s
   PASS  faults       7 of 7 items passed, 281 s
   PASS bad-write-alone: the bench fails on write_channel_alone_dropped.patch
   PASS  slack        63 of 63 items passed, 531 s
   PASS  routing      6 of 6 items passed, 1324 s

Every target of the unit job passed, each bad input by failing as expected. Early sign-off, equivalence (proved), the floorplan, bus-wire, spare and domain checks and their cases passed. Shared with S20, CI ran 10 minutes over its aim of 30 minutes, and it has not been timed alone.
