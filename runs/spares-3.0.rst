Spare cells in the layout of release 3.0
========================================

Release 3.0 folds release 2.1's function into the RTL (commit c3a02d2) and adds clusters of spare cells to the layout, placed by ``flow/spares.tcl`` in the placement stage (*Epidote-RIP specification*, Release 3.0). These are the layout runs that decided how the clusters are placed. Each ran ``make gds THREADS=8`` in the working tree, and the flow took about 10 minutes from synthesis to GDS.

L42: the first grid
-------------------

L42 (commit 11a643e) had 68 switched clusters on a staggered grid of 8 columns and 4 rows a half and 6 always-on clusters, 1,480 cells and 22,154 um2. The clusters stood at their sites through global placement, held, and were then legalized with the other cells and fixed. Sign-off's ``--only slack,electrical,clocks,sdc,constrained,structure`` passed on L42 (setup +0.187 ns, hold +0.040 ns), and so did the domain and floorplan checks, the scan shift and the four-state run. The spare check failed twice:

.. code-block:: text

   spares: FAIL registers within 300 um of a spare flop of their domain and clock, 40 of 23059
   spares: FAIL spares present, of their master, fixed and within 20 um of the plan, 7 of 1480

- Forty switched registers stood 300.5 to 326.5 um from the nearest switched spare flop, the worst a queue register of lane 2 (``u_queue.entries[1][116]``) 326.5 um from ``spare_sw61_dff1``. They lay along the die's south and north edges and the channel's edges, between grid columns. On open rows the grid alone leaves the die's corners 310 um from its nearest site, and clusters moved off macros lie up to 99 um from theirs.
- Legalization had moved seven always-on spares of ``aon1``, ``aon2`` and ``aon5`` by 30.5 to 155.3 um, among the bus stages' cells, so the clusters were no longer whole.

Two changes followed (commit 7b6f217):

- Every sampled point of the open switched rows (every fifth row, every 20 um) must lie within 270 um of a switched cluster's centre, which leaves 30 um of the 300 um rule for a flop's place in its cluster and a register's in its row. Points beyond that get clusters of their own, each where it covers most of them. Measured on L42's registers against the clusters' fitted places, a ninth grid column (76 clusters) still left the worst at 301 um and 67 registers beyond 270 um, and a tenth (84 clusters) 288 um and 20, so the grid stays at 8 columns and the rule adds 13 clusters.
- Each cluster takes legal sites, clear of macros, halos, blockages and the SRAM read registers held before it, and is held there from the start, so no legalization moves it.

L43: clusters held on legal sites
---------------------------------

L43 (commit 7b6f217, and the same DEF again after d921e37, sha256 ``256fa558...``) has 81 switched and 6 always-on clusters, 1,740 cells and 26,046 um2. At global route its stage read +0.269 ns of setup and +0.040 ns of hold, and 49 gcell edges exceeded the adjusted capacity by 60 tracks, all with free tracks left. Detailed routing ended with 0 violations. Every own check passed on it:

.. code-block:: text

   spares: registers 23059, farthest 274.3 um from a spare flop of its domain and clock (u_aon.u_bus_pipe.stage_data[255]$_DFF_P_ to spare_aon2_dff1), limit 300 um
   spares: spare ties driving at most 8 pins, 348 checked, PASS
   spares: farthest spare 0.00 um from its planned corner, limit 20 um
   spares: chain lengths 1412 1413 1413 1413 1413 1413 1413 1413 1413 1413 1413 1413 1413 1413 1413 1413 528 98, 0 of 18 broken
   check_spares: PASS
   utilization: 62.7% as synthesized, 63.1% with the spares, 69.4% as placed
   SCAN PASS 18 chains, 2890 shift cycles, at 115840.0 ns
   kit_timing: PASS

Sampled every 2 um, every point of L43's core outside the macros and their halos, the placement blockages and the always-on region lies within 279 um of a switched spare flop, measured along rows and columns from the spare table's corners with the spare map's reading of the DEF (``scripts/spare_map.py``). The spare map draws the 300 um line, which falls only in those areas.

The own timing check read +0.265 ns of setup and +0.078 ns of hold with the platform's cell views (0.1.3), and +0.155 and +0.010 ns with the kit's (0.1.4). Sign-off's ``--only rtl,equiv,crossings,gatesim`` passed on L43 with no entry for the spares.

The read-back of L43's hand-off netlist times ``rst_n`` into both reset synchronizers' first stages in ``shift``:

.. list-table::
   :header-rows: 1

   * - Hold slack in ``shift`` (ns)
     - ``clk`` synchronizer
     - core synchronizer
   * - fast corner, cell views 0.1.3
     - +0.226
     - +0.210
   * - fast corner, cell views 0.1.4
     - +0.152
     - +0.135
   * - slow corner, cell views 0.1.4
     - +0.543
     - +0.499

The shift repair of the routed layout now loads the kit's views and times ``rst_n`` with the data inputs' margin of 0.1 ns. The repairs in ``shift`` left a delay cell (``sg13g2_dlygate4sd2_1``) at the data pin of each first stage (DR-29).

The flow's clamp rule
---------------------

The domain check's cases edit a copy of the layout so that ``spare_aon0_and2`` clamps a switched register's output with the enable of ``u_aon.u_clamp_pix.g_bit[48]``. The flow's own domain upkeep, loaded on that copy, stopped with ``domains: 1 always-on nets are driven from the switched domain without a clamp``, because its search for ``iso_n`` followed buffers only and settled on one inverter branch of the enable's tree (12 of the 208 clamps). It now follows buffers and inverters, counts the inversions and takes the source that most clamps share, and on the same copy it takes the spare AND2 as a clamp and stops on the copy whose AND2 has no ``iso_n`` input. L43 built with the fix is byte for byte the L43 built without it, since no spare is used.

What was not checked
--------------------

- The spare cases edit connections only and leave them unrouted, so no run has routed a used spare.
- The register distance is measured from a register's centre to a spare flop's centre along rows and columns, not along the wires that a fix would draw.
