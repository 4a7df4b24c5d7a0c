First synthesis and the lane count
==================================

Synthesis of the whole design at the slow corner (1.08 V, 125 C), with registers kept and the kit's SRAM views last. The figures are synthesis's own, with ideal clocks and wires estimated by fan-out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Cells
     - Registers
     - Cell area (mm2)
     - WNS (ns)
   * - first full synthesis
     - 4bda465 plus the expander before its clock gates
     - 8
     - 204,215
     - 33,436
     - 5.23
     - -1.74
   * - expander words clock-gated
     - 816e3c3 with LANES = 8
     - 8
     - 166,108
     - 33,436
     - 2.91
     - -0.85
   * - lane count set
     - 816e3c3
     - 4
     - 130,789
     - 26,848
     - 3.55
     - -1.52

The cell areas of the three runs are not alike: the first two count the netlist before buffering for the layout, the third after. The third run is the flow's own (``make synth``).

What we saw
-----------

The expander dominates. Its line bitmap holds 2 x 64 words of 128 toggle bits, and the first version had an enable multiplexer in front of every bit, so 16,384 flops brought about 74,000 gates with them (``sg13g2_a22oi_1`` 58,667, ``sg13g2_o21ai_1`` 20,545 in the whole netlist). A clock gate on each word took the hold path out of the bits, and the expander went from about 121,000 to 83,000 cells.

A lane is 8,400 to 8,900 cells, intake, store and dispatch together about 11,300, and the always-on part about 1,240.

Decision
--------

The plan sets LANES, 4 or 8, to come nearest 105,000 cells as placed. At 8 lanes the design is 166,000 cells before placement, at 4 lanes 131,000, of which about 20,000 are buffers that placement removes. We set LANES = 4 (16-line bands, 4,096-line frames, 13 SRAMs).

The price is the merge rate, which halves: a pour with more than about 18 cutouts on a line builds slower than it streams, where 8 lanes allowed 27. The workload run gives ``band_cycles`` 2,618 at 4 lanes; a local run at 8 lanes gave 3,296, because its bands are twice as tall.

Not checked here: timing after placement, which the floorplan runs give.
