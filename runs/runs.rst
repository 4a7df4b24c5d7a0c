Layout runs
===========

One line for each layout run. Slacks are in ns, in mode ``func`` at the slow corner for setup and at the fast corner for hold, as ``make timing`` and the stage reports (``make report-cts report-grt report-route``) give them in a session of their own. Placement runs have ideal clocks. Overflow counts the tracks by which global routes exceed the capacity left after the layer adjustments. Area is cells and macros. Runs up to L30 were made on 2026-12-24, L31 and L32 on 2026-12-25. From L33 on the design has eight lanes and the rebuilt expander of release 2.0 (record *First pass at eight lanes*). Up to L21 the flow stood in the working tree, uncommitted, and the commit names the RTL; L22 is the commit's own flow. L20 and L21 give the global-route figures of the stage's own log, L23 and L24 give sign-off's own figures (runs S3 and S4), L25 to L32 the routed repair's own figures after repair on sign-off's extraction, which sign-off's partial run on L28 matched within 1 ps, with the wire load scaled by corner as sign-off extracts it, and from L20 on the overflow is the count that the router gives against the adjusted capacity, which is not the measure of the earlier rows. From L13 on the netlist was synthesized again by other runs in the shared build folder, so it changed between L13, L15 and L16 (143,795, 141,783 and 141,506 instances after the floorplan).

.. list-table::
   :header-rows: 1

   * - Run
     - Date, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - L1
     - 2026-12-24, 8cee916
     - placement
     - -3.939
     - -159.135
     - -0.626
     -
     -
     - 4.034
   * - L2
     - 2026-12-24, 8cee916
     - placement
     - +0.066
     - 0.000
     - -0.645
     -
     -
     - 4.012
   * - L3
     - 2026-12-24, 8cee916
     - placement
     - -0.065
     - -0.111
     - not kept
     -
     -
     - not kept
   * - L4
     - 2026-12-24, 8cee916
     - placement
     - +0.063
     - 0.000
     - -0.645
     -
     -
     - 4.015
   * - L5
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - placement
     - -1.086
     - -183.261
     - -0.701
     -
     -
     - 4.146
   * - L6
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - placement
     - -1.263
     - -125.268
     - -0.701
     -
     -
     - 4.145
   * - L7
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - placement
     - -0.079
     - -0.143
     - -0.664
     -
     -
     - 4.148
   * - L8
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - clock trees
     - not measured
     - not measured
     - not measured
     -
     -
     - not kept
   * - L9
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - clock trees
     - -0.039 (in the stage)
     - not kept
     - +0.083 (in the stage)
     -
     -
     - not kept
   * - L10
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - clock trees
     - -0.039
     - -0.091
     - +0.032
     -
     -
     - 4.281
   * - L11
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - global route, stopped before fill
     - -0.607 (in the stage)
     - not kept
     - not kept
     - 48,614
     -
     - not kept
   * - L12
     - 2026-12-24, 53c6e99 and lane RTL in the working tree
     - global route
     - -0.562
     - -1.316
     - -0.021
     - 30,016
     -
     - 4.419
   * - L13
     - 2026-12-24, ce7a06e and RTL in the working tree
     - global route
     - -0.009
     - -0.009
     - +0.033
     - 12,796
     -
     - 4.444
   * - L14
     - 2026-12-24, ce7a06e and RTL in the working tree
     - detailed route
     - not measured
     - not measured
     - not measured
     - 12,796
     - 48
     - not kept
   * - L15
     - 2026-12-24, ce7a06e and RTL in the working tree
     - detailed route
     - -0.123
     - -0.576
     - +0.003
     - not kept
     - not kept
     - not kept
   * - L16
     - 2026-12-24, ce7a06e and RTL in the working tree
     - GDS
     - -0.626
     - -15.224
     - -0.035
     - 7,947
     - 0
     - 4.350
   * - L17
     - 2026-12-24, ce7a06e and RTL in the working tree
     - GDS
     - -0.493
     - -2.006
     - +0.026
     - 5,422
     - 0
     - 4.409
   * - L18
     - 2026-12-24, ce7a06e and RTL in the working tree
     - GDS
     - -0.308
     - -1.554
     - -0.038
     - 2,792
     - 0
     - 4.353
   * - L19
     - 2026-12-24, ce7a06e and RTL in the working tree
     - GDS
     - -0.275
     - -1.774
     - -0.039
     - 2,837
     - 0
     - 4.353
   * - L20
     - 2026-12-24, 0f3f53a and flow in the working tree
     - GDS
     - -0.336 at global route
     - -4.165 at global route
     - +0.080 at global route
     - not kept
     - 0
     - not kept
   * - L21
     - 2026-12-24, 0f3f53a and flow in the working tree
     - global route
     - -0.132
     - -1.238
     - +0.080
     - not kept
     -
     - not kept
   * - L22
     - 2026-12-24, 521b7ab
     - GDS
     - -0.208
     - -0.593
     - -0.063
     - 36,824
     - 0
     - 4.782
   * - L23
     - 2026-12-24, 135ba55
     - ECO and GDS
     - +0.228 (S3)
     - 0.000 (S3)
     - +0.057 (S3)
     - 39,885
     - 0
     - 4.826
   * - L24
     - 2026-12-24, 03b21df
     - ECO and GDS
     - +0.045 (S4)
     - 0.000 (S4)
     - -0.099 (S4)
     - 47,859
     - 0
     - 4.876
   * - L25
     - 2026-12-24, working tree after 518b2ac
     - ECO and GDS
     - -0.462
     - -10.158
     - +0.011
     - not kept
     - 0
     - not kept
   * - L26
     - 2026-12-24, working tree after f76e204
     - ECO and GDS
     - +0.107
     - 0.000
     - +0.010
     - not kept
     - 0
     - not kept
   * - L27
     - 2026-12-24, working tree after f76e204
     - ECO and GDS
     - +0.100
     - 0.000
     - +0.012
     - not kept
     - 0
     - not kept
   * - L28
     - 2026-12-24, working tree after 6bc9522
     - ECO and GDS
     - +0.099 (partial sign-off +0.100)
     - 0.000
     - +0.011 (partial sign-off +0.011)
     - not kept
     - 0
     - not kept
   * - L30
     - 2026-12-24, working tree after 15e7837, Metal2 0.5 and Metal3 0.3
     - ECO and GDS
     - +0.124
     - 0.000
     - +0.011
     - not kept
     - 0
     - not kept
   * - L29
     - 2026-12-24, e4768a3 (repair run again)
     - ECO and GDS
     - +0.072
     - 0.000
     - +0.011
     - not kept
     - 0
     - not kept
   * - L31
     - 2026-12-25, f8fe9d3
     - ECO and GDS
     - +0.110 (partial sign-off +0.110)
     - 0.000
     - +0.011 (partial sign-off +0.014)
     - 874
     - 0
     - not kept
   * - L32
     - 2026-12-25, 21ee5cd, clean checkout
     - ECO and GDS
     - +0.110 (sign-off S5 +0.110)
     - 0.000
     - +0.012 (sign-off S5 +0.013)
     - 874
     - 0
     - 4.650
   * - L33
     - 2026-12-25, 14a19d2, eight lanes
     - ECO and GDS
     - +0.236
     - 0.000
     - +0.011
     - not kept
     - 0
     -
   * - L34
     - 2026-12-25, 26b44de, frozen outline
     - ECO and GDS
     - +0.130 (sign-off partial +0.1305)
     - 0.000
     - +0.011 (sign-off partial +0.0104)
     - 137
     - 0
     -
   * - L35
     - 2026-12-25, ae0e9b3
     - ECO and GDS
     - +0.130
     - 0.000
     - +0.011
     - 137
     - 0
     -
   * - L36
     - 2026-12-25, 7c51b2b, clean clone (S8)
     - ECO and GDS
     - +0.149 (sign-off S8)
     - 0.000
     - +0.011 (sign-off S8)
     - 614
     - 0
     - 4.557
   * - L37
     - 2026-12-25, b6cffba, clean clone (S9)
     - ECO and GDS
     - +0.075 (sign-off S9)
     - 0.000
     - +0.011 (sign-off S9)
     - 1046
     - 0
     - 4.553
   * - L38
     - 2026-12-25, 50f821a, clean clone (S10), and the same layout from a scratch tree before it
     - ECO and GDS
     - +0.207 (sign-off S10)
     - 0.000
     - +0.012 (sign-off S10)
     - 797
     - 0
     - 4.545
   * - L39
     - 2026-12-25, c719b1d, clean clone (S12), and the same layout from a scratch tree before it
     - ECO and GDS
     - +0.2065 (sign-off S12)
     - 0.000
     - +0.063 (sign-off S12)
     - 797
     - 0
     - 4.550
   * - T1
     - 2026-12-25, working tree after 8493bff (bus repeaters spaced, repair at slow_kit), eight threads
     - ECO and GDS
     - +0.166 (sign-off, ``--only``)
     - 0.000
     - +0.002 (sign-off, ``--only``)
     - -
     - 0
     - -
   * - T3
     - 2026-12-25, working tree of 28cb73e with the slow_kit repair
     - ECO and GDS
     - +0.164 (sign-off, ``--only``)
     - 0.000
     - +0.065 (sign-off, ``--only``)
     - 1092
     - 0
     - -
   * - T4
     - 2026-12-25, flow of 9193ab9
     - ECO and GDS
     - +0.164 (sign-off, ``--only``)
     - 0.000
     - +0.065 (sign-off, ``--only``)
     - 1092
     - 0
     - -
   * - T6
     - 2026-12-25, working tree of 4bd32e3 without the buffer sizing
     - ECO and GDS
     - +0.260 (sign-off, ``--only``)
     - 0.000
     - +0.071 (sign-off, ``--only``)
     - 1946
     - 0
     - -
   * - L40
     - 2026-12-25, 0560e9b as trial T8, then clean clones of 9dc2a06 (S13) and 1112ab8 (S14), byte for byte the same
     - ECO and GDS
     - +0.1978 (sign-off)
     - 0.000
     - +0.073 (sign-off)
     - 1946
     - 0
     - 4.538
   * - E5
     - 2026-12-25, polarity ECO on L40, working tree of bf3356a
     - ECO change routed
     - -0.198 (slow_kit, own check)
     - -
     - -0.030 (fast_kit, own check)
     - -
     - 0
     - -
   * - E6
     - 2026-12-25, polarity ECO on L40, working tree of f0ef5fe
     - ECO change routed, then its repair
     - -0.096, then +0.076 (slow_kit, own check)
     - -
     - +0.010 (fast_kit, own check)
     - -
     - 0
     - -
   * - L41
     - 2026-12-26, polarity ECO on L40 at 456d12f, and clean clone of fbe62a3 (S16), byte for byte the same
     - ECO change, its repair and GDS
     - +0.1989 (0.1.3), +0.0766 (slow_kit), own check
     - -
     - +0.0768 (0.1.3), +0.0087 (fast_kit), own check
     - -
     - 0
     - 4.543
   * - L42
     - 2026-12-26, 11a643e
     - GDS, release 3.0's first spares (68 and 6 clusters)
     - +0.187 (sign-off, ``--only``)
     - -
     - +0.040 (sign-off, ``--only``)
     - -
     - 0
     - -
   * - L43
     - 2026-12-26, 7b6f217 and d921e37, and clean clone of d921e37 (S17), byte for byte the same
     - GDS, 81 and 6 clusters held on legal sites
     - +0.2663 (sign-off), +0.155 (slow_kit, own check)
     - 0
     - +0.0778 (sign-off), +0.010 (fast_kit, own check)
     - -
     - 0
     - 4.579
   * - L44
     - 2026-12-26, working tree on 7d79189
     - metal-only ECO on L43, route of its nets
     - -
     - -
     - -
     - -
     - 1 short (Metal2)
     - 4.579
   * - L45
     - 2026-12-26, 99d0c76
     - metal-only ECO on L43, GDS
     - +0.2663 (sign-off)
     - 0
     - +0.0790 (sign-off)
     - -
     - 0
     - 4.579
   * - L46
     - 2026-12-26, 1029aa3 (S18)
     - metal-only ECO on L43, GDS
     - +0.2663 (sign-off), +0.155 (slow_kit, own check)
     - 0
     - +0.0778 (sign-off), +0.010 (fast_kit, own check)
     - -
     - 0
     - 4.579
   * - L47
     - 2026-12-26, c0ef637 in a clean clone, and clean clone of f09d2d1 (S19), byte for byte the same
     - metal-only ECO on L43, GDS
     - +0.2663 (sign-off), +0.155 (slow_kit, own check)
     - 0
     - +0.0778 (sign-off), +0.010 (fast_kit, own check)
     - -
     - 0
     - 4.579
   * - L48
     - 2026-12-27, 00aaaf9
     - GDS, release 3.2's RTL, routed repair with a hold margin of 0.01 ns
     - +0.178 (sign-off, ``--only``), +0.081 (slow_kit, own check)
     - 0
     - +0.013 (sign-off, ``--only``), -0.024 (fast_kit, own check)
     - -
     - 0
     - -
   * - L49
     - 2026-12-27, working tree on de999b7
     - GDS, hold margin 0.05 ns
     - +0.178 (sign-off, ``--only``), +0.081 (slow_kit, own check)
     - 0
     - +0.030 (own check), -0.008 (fast_kit, own check)
     - -
     - 0
     - -
   * - L50
     - 2026-12-27, d1bbfb1
     - GDS, 0.1 ns more hold margin at the intake's stage-1 registers
     - +0.179 (sign-off, ``--only``), +0.081 (slow_kit, own check)
     - 0
     - +0.083 (sign-off, ``--only``), +0.050 (fast_kit, own check)
     - -
     - 0
     - 4.577

E5, E6 and L41 are runs of the polarity ECO of release 2.1 on L40 (record *The polarity ECO on the layout of release 2.0*), where setup and hold come from the own timing check with both revisions of the cell views, the worst of each revision shown. L42 and L43 are the layouts of release 3.0 with spare cells, built by the whole flow from the RTL of c3a02d2 (record *Spare cells in the layout of release 3.0*). L44 to L47 are the metal-only ECO of release 3.1 on L43, whose cell area is L43's, with setup and hold from sign-off's runs on them (record *Band lateness ECO on release 3.0's layout*). L48 to L50 are layouts of release 3.2's RTL by the whole flow, which differ only in the routed repair's hold margins (record *Release 3.2*). On 2026-12-27 a clean clone of f09d2d1 built L43 and L47 byte for byte again (run B32).

L19 was the last layout with the one-stage bitmap read. It routed the trees of L18 again, with the last repair on the global routes followed by an incremental route of the nets it changed. Its stages, from the same session reports:

.. list-table::
   :header-rows: 1

   * - Stage of L19
     - WNS
     - TNS
     - Hold
     - Area (mm2)
   * - placement
     - +0.081
     - 0.000
     - -0.662 (ideal clocks)
     - 4.191
   * - clock trees
     - -0.062
     - -0.209
     - +0.034
     - 4.297
   * - global route
     - -0.189
     - -1.740
     - +0.037
     - 4.351
   * - detailed route, extracted
     - -0.275
     - -1.774
     - -0.039
     - 4.353

The runs that decided something have records of their own: "Floorplan at four lanes, and repair after the scan stitch" (L1 and L2), "Core reset tree" (L2 to L7), "Constraints for repair at placement" (L6 and L7), "Clock trees, reg_clk and the hold margins" (L8 to L10, L17 and L18) and "Global route, grid DRC and routed timing" (L11 to L19).

Sign-off runs
-------------

Whole runs of ``signoff run signoff/epidote_rip.toml`` in all three modes, from S15 to R3 also of ``signoff/epidote_rip_polarity.toml`` for release 2.1, and from S18 to R6 of ``signoff/epidote_rip_band_late.toml`` for release 3.1. Each has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed checks
     - Setup, hold (ns)
   * - S1
     - routed, between L16 and L18
     - FAIL
     - 16, among them slack, drc, lvs, grid, gatesim and mutants
     - -0.761, -0.034
   * - S2
     - L22
     - stopped for lack of memory after 33 min
     - slack, electrical, placement, of the checks that finished
     - -0.626, -0.061
   * - S3
     - L23
     - FAIL
     - drc (3 NW.b1), electrical (port buffers); placement open
     - +0.228, +0.057
   * - S4
     - L24
     - FAIL
     - slack (one hold endpoint)
     - +0.045, -0.099
   * - S5
     - L32, from a clean checkout of 21ee5cd
     - PASS
     - none
     - +0.110, +0.013
   * - S6
     - L32, clean checkout of 28c6989 with S5's build
     - PASS
     - none
     - +0.110, +0.013
   * - R1
     - L32, the same, ``--release``
     - PASS
     - none
     - +0.110, +0.013
   * - S7
     - L35's flow, from a clean clone of 43333b2
     - FAIL
     - rtl (an array read as a memory of eight clocks); goals open (die area)
     - +0.1305, +0.0104
   * - S8
     - L36, from a clean clone of 7c51b2b
     - OPEN, own check failed
     - goals open (die area); own floorplan check (two bus stage flops past the middle third)
     - +0.1487, +0.0111
   * - S9
     - L37, from a clean clone of b6cffba
     - OPEN, own checks passed
     - goals open (die area)
     - +0.0746, +0.0113
   * - S10
     - L38, from a clean clone of 50f821a
     - OPEN, own checks passed
     - goals open (die area)
     - +0.2068, +0.0121
   * - S11
     - from a clean clone of 669dd76, stopped during DRC
     - FAIL
     - slack (one lane path, -0.154 ns); goals open (die area)
     - -0.1544, not kept
   * - S12
     - L39, from a clean clone of c719b1d
     - OPEN, own checks passed
     - goals open (die area)
     - +0.2065, +0.0626
   * - S13
     - L40, from a clean clone of 9dc2a06, stopped when the machine ran out of memory 32 min in
     - none (killed)
     - none before the stop; its configuration ran the kit's extra DRC rules beside the other checks
     - not written
   * - S14
     - L40, from a clean clone of 1112ab8
     - PASS, own checks passed
     - none
     - +0.1978, +0.0734
   * - R2
     - L40, ``--release`` in the checkout of S14
     - PASS, release
     - none
     - +0.1978, +0.0734
   * - S15
     - trial of the polarity ECO's configuration on the layout of E6, stopped when the machine ran out of memory 18 min in
     - none (killed)
     - none of the 26 checks that finished
     - +0.1982, +0.0748 (an ``--only`` run on the same layout)
   * - S16
     - L40 and L41, ``make signoff`` from a clean clone of fbe62a3, both configurations
     - PASS and PASS, own checks passed on both layouts
     - none
     - +0.1978, +0.0734 (L40); +0.1993, +0.0753 (L41)
   * - R3
     - L41, ``--release`` of the polarity ECO's configuration in the checkout of S16
     - PASS, release
     - none
     - +0.1993, +0.0753
   * - S17
     - L43, ``make signoff`` from a clean clone of d921e37
     - PASS, own checks passed
     - none
     - +0.2663, +0.0778
   * - R4
     - L43, ``--release`` in the checkout of S17
     - PASS, release
     - none
     - +0.2663, +0.0778
   * - S18
     - L46, the ECO's configuration in the working tree
     - FAIL
     - faults (a fault patch rewritten during the run), record (no row yet)
     - +0.2663, +0.0778
   * - S19
     - L43 and L47, ``make signoff`` from a clean clone of f09d2d1, both configurations
     - PASS and PASS, own checks passed on both layouts
     - none
     - +0.2663, +0.0778 (L43); +0.2663, +0.0778 (L47)
   * - R5
     - L47, ``--release`` of the ECO's configuration in the checkout of S19, beside CI
     - none (killed when the machine ran out of memory, 21 min in)
     - none of the 21 checks that finished
     - not written
   * - R6
     - L47, the same, alone
     - PASS, release
     - none
     - +0.2663, +0.0778
   * - S20
     - L50, ``make signoff`` from a clean clone of 63b1741
     - PASS, own checks passed
     - none
     - +0.1789, +0.0832
   * - R7
     - L50, ``--release`` in the checkout of S20, alone
     - PASS, release
     - none
     - +0.1789, +0.0832

Runs with ``--only drc`` and the kit's extra rules (``signoff/epidote_rip_extra.toml``), each with a folder of its own, are in record *The kit's extra DRC rules*: one on L39 and one on S13's GDS of L40, both without a marker.
