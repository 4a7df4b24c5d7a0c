The kit's extra DRC rules
=========================

Sign-off's DRC runs the kit's KLayout deck. On a design of over 10,000 cells it leaves out the kit's extra rules, at a release too, and says so in a note:

.. code-block:: text

   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The extra rules were run once with DRC alone, from a configuration of their own that includes the sign-off configuration and sets ``[decks] extra_rules = true`` (``signoff/epidote_rip_extra.toml``):

.. code-block:: text

   signoff run signoff/epidote_rip_extra.toml --only drc --out <folder of its own>

The extra rules run on one core, in six parts beside the main deck's front-end, back-end and well parts.

L39
---

The run on L39, the layout of S12, took 74 min (4,440 s) and passed with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4440 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Run
     - Rules run
     - Markers
     - Time
   * - S12, sign-off's DRC
     - 590
     - none
     - 1,326 s
   * - L39 with the extra rules
     - 862
     - none
     - 4,440 s
   * - L40 with the extra rules
     - 862
     - none
     - 4,224 s
   * - S14, sign-off's DRC on L40
     - 590
     - none
     - 1,211 s

L40
---

The run on L40 used the GDS that run S13 had streamed, in that run's checkout (9dc2a06), beside the flow and own checks of run S14. That GDS holds the same layout as S14's, whose final DEF is byte for byte S13's, and differs from S14's GDS only in the dates that each cell's header carries. The run took 70 min (4,224 s) and passed with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4224 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Its configuration then included the whole sign-off configuration, which at that commit set nothing for the extra rules, and they are on by default. That also made S13's own whole run take the extra rules, so that the two runs together used up the machine's memory and S13 was stopped (record *Release 2.0*). The configurations are now split, so that the sign-off configuration keeps the extra rules off.

Not checked
-----------

- The SRAMs are the kit's black boxes, and DRC checks their pins and the spacing to their metal but not their inside.
- The kit's density rules were not run in either configuration (``[decks] density`` is off), and the block has no metal fill of its own beyond the filler cells.
