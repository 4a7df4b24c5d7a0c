The register check without the retimed list
============================================

Since run S8 the sign-off configuration listed the expander's span queue (``u_core.u_expander.u_fetch.*``) and its readout flag (``u_core.u_expander.read_active``) under ``[[retimed]]``. That list is meant for registers that synthesis moved. The entry went in after a run of the register check on the eight-lane RTL found 27 queue and head registers and the flag with next states different from the RTL's, from free start states, and left 1,450 of 74,473 compare points to random runs (record *Sign-off of the first eight-lane pass*, run S7). Which synthesis step did this was not found then.

What synthesis does to these registers
--------------------------------------

Synthesis writes a record of every register bit of the RTL. For the netlist of RTL 7c51b2b, the one that layouts L37 to L39 were made from, it lists 23,035 bits as kept and 831 as removed, and none as moved or made. Every register of the queue, its head and the flag is kept under its own name with the same polarity:

.. code-block:: text

   u_core/u_expander/read_active                  kept  u_core/u_expander/read_active$_DFFE_PN0P_                 Q  same
   u_core/u_expander/u_fetch.g_entry[0].entry_marker  kept  u_core/u_expander/u_fetch.g_entry[0].entry_marker$_DFFE_PP_  Q  same
   u_core/u_expander/u_fetch.item_marker          kept  u_core/u_expander/u_fetch.item_marker$_DFF_P_             Q  same

The removed bits of the fetch unit are registers that nothing reads. Synthesis proved each of its steps equal to the design as read, and its only option that rests on reachable states is off and does nothing under the register policy we use (``keep``). Traced by hand in the netlist, the next state of ``g_entry[0].entry_marker`` is the load mux of the RTL, with the load enable decoded from the stage's valid bit and write pointer as written.

So synthesis neither moved these registers nor built their next states from unreachable states. There was no cause to remove in synthesis or in the RTL.

The check with and without the entry
------------------------------------

The register check (``signoff run ... --only rtl``) reads the netlist of the layout, not the synthesized netlist. It was run on L39, whose synthesized netlist is byte for byte the one that synthesis of the present RTL writes, with and without the entry:

.. list-table::
   :header-rows: 1

   * - Figure
     - With ``[[retimed]]``
     - Without
   * - Result
     - pass, 6 of 6 items
     - pass, 6 of 6 items
   * - Registers' next states proved
     - 23,044 of 23,044
     - 23,036 of 23,036
   * - Clocks and resets proved
     - 23,043 of 23,043
     - 23,035 of 23,035
   * - Outputs and SRAM inputs proved
     - 432 and 6,210
     - 432 and 6,210
   * - Points left to random runs
     - none
     - none
   * - Time
     - 134 s
     - 130 s

Without the entry every register of the queue and the flag is proved, and S12's own run of the check, with the entry, had left no point to random runs either. The entry was removed (commit fbb136e). The equivalence check of the same synthesized netlist against the RTL passed again in 15 s.

Open points
-----------

- The failure of S7's era was not reproduced, because the layout it judged no longer exists. The check reads the layout's netlist, and S7's layout L35 was built from RTL e6d37fd, before the band gate (61585c9) changed the flag's next state and before the queue entries became registers of their own (7c51b2b). A layout older than the RTL would give exactly such differences, but this was not shown.
- The check counts eight more registers with the entry than without it. Why was not found.
- The release sign-off run judges the check without the entry on the release layout. Its result is in record *Release 2.0*.
