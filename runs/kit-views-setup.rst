Setup and hold with the kit's own cell views
============================================

Sign-off and every stage of the flow time the standard cells with the flow platform's copy of their Liberty views, revision 0.1.3. The kit in the PDK holds revision 0.1.4, which a chip that integrates the block will read. Since L39 the routed repair mends hold with 0.1.4 at the fast corner (record *Hold with the kit's own cell views*), but setup was not repaired for it, and three figures were left unsettled: register paths at +0.025 ns, an input path into ``u_core.u_intake`` at -0.031 ns in a session that read the views' SDC, and the views' netlist read-back at -0.06 ns in ``func``.

Port paths from sign-off's reference
------------------------------------

The port budgets count from each clock's mean arrival at the registers once the trees are built (``at_mean_arrival``), and sign-off picks that reference with one corner loaded. ``make kit-timing`` now times every mode with the kit's views at the slow and fast corners, on sign-off's extraction of the last stage, one mode and corner a session, as sign-off does (``flow/correlate.tcl`` with the corners ``slow_kit`` and ``fast_kit``). It is one of the own checks of ``make signoff`` and fails on any negative slack.

On L39 it failed, and so confirmed the input miss, at -0.007 ns rather than -0.031 ns:

.. code-block:: text

   Startpoint: obj_tvalid (input port clocked by clk)
   Endpoint: u_core.u_intake.obj_tready$_DFF_PN0_
      3.200    5.460 ^ input external delay
      0.600    6.167 ^ hold42696/X (sg13g2_dlygate4sd3_1)
     -0.376    7.720   library setup time
              -0.007   slack (VIOLATED)
   kit_timing: FAIL, func setup -0.007 ns

The path passes a hold delay cell that the routed repair put on the input for its 0.1 ns input margin. Hold with the kit's views held by +0.002 ns, at ``scan_out[16]``.

Fix
---

- The functional session of the routed repair loads a fourth corner, ``slow_kit``, the slow corner with the kit's cell views on sign-off's slow extraction, beside ``slow``, ``fast`` and ``fast_kit`` (commit 9193ab9). Its setup repair, with the 0.1 ns margin it keeps at the platform's corners, then covers both sets of views.
- The outputs get the same 0.1 ns hold margin in the repair as the data inputs. In the first trial (T3), ``scan_out[16]``, driven straight from the ``clk`` reset synchronizer on the early always-on tree, held by +0.002 ns in the repair's session and read -0.008 ns with the kit's views from sign-off's reference, in ``func`` and in ``shift``.

Trials T3 and T4 ran the whole flow from synthesis with six threads. T3 had the fourth corner, and T4 the output margin as well. Their layouts are the same up to the routed stage (the DEFs of ``3_place`` and ``6_final`` are byte for byte equal), so T4 shows the output margin alone.

Trial T6 added the placement changes of the release (SRAM tie cells, the bus's far scan hop, records *Area of release 2.0 from synthesis to the repaired layout* and *Bus repeaters along their wires*), and the own check failed on it again, on an object input into the intake:

.. code-block:: text

   Startpoint: obj_tvalid (input port clocked by clk)
   Endpoint: u_core.u_intake.in_second$_DFF_PN0_
      2.531    2.531   clock network delay (propagated)
      3.200    5.731 ^ input external delay
      1.902    8.353   clock network delay (propagated)
              -0.092   slack (VIOLATED)

The repair's session had read the same path at +0.116 ns. The capture clock is the same in both (1.902 ns), but the reference differs: with slow_kit alone the clk registers' mean arrival is 2.531 ns, and the pin chosen with four corners arrives at 2.322 ns at slow_kit. The session with four corners takes the mean of slow_kit about 0.2 ns early, so it does not see 0.21 ns of this input's setup. The intake's clock branch comes early at the slow corner and late at the fast one against the mean (1.902 against 2.531 ns, and 1.118 against 0.869 ns), so the hold delay cells that its input paths need at the fast corner cost two to three times as much at the slow one. The routed repair now takes the ``clk`` input budgets 0.25 ns tighter in its session (commit 0560e9b). Trial T8 then passed, and the release layout L40 of run S13 is byte for byte T8's.

.. list-table:: Worst slack in ns with the kit's cell views (0.1.4), on sign-off's extraction, one mode and corner a session
   :header-rows: 1

   * - Mode, check
     - L39 (S12)
     - T3
     - T4
     - T6
     - L40 (T8, S13)
   * - ``func`` setup, slow
     - -0.007 (``obj_tvalid`` into the intake)
     - +0.083
     - +0.083 (a lane 2 SRAM read)
     - -0.092 (``obj_tvalid`` into the intake)
     - +0.075
   * - ``func`` hold, fast
     - +0.002 (``scan_out[16]``)
     - -0.008 (``scan_out[16]``)
     - +0.012 (an intake register pair)
     - +0.008
     - +0.011
   * - ``standby`` setup, slow
     - +0.205
     - +0.277
     - +0.277
     - +0.392
     - +0.274
   * - ``standby`` hold, fast
     - +0.099
     - +0.100
     - +0.100
     - +0.061
     - +0.029
   * - ``shift`` setup, slow
     - +4.972
     - +4.871
     - +4.871
     - +5.676
     - +5.908
   * - ``shift`` hold, fast
     - +0.002
     - -0.008
     - +0.012
     - +0.008
     - +0.011

With the platform's views, sign-off's slack check passed on each trial: setup +0.164 ns and hold +0.065 ns on T3 and T4, +0.260 and +0.071 ns on T6, and +0.198 and +0.073 ns on T8, against +0.207 and +0.063 ns on L39. The repair's own summary of T8 reads:

.. code-block:: text

   before, sign-off extraction        setup  -0.053 ns  tns   -0.053 ns  hold  -0.058 ns  hold ends  152
   repaired, changed nets estimated   setup   0.075 ns  tns    0.000 ns  hold   0.011 ns  hold ends    0

Timing views of both revisions
------------------------------

``make views`` now writes a Liberty timing model per corner for each revision, named by it (``epidote_rip_slow_0.1.3.lib`` and ``epidote_rip_slow_0.1.4.lib``, and so for ``typ`` and ``fast``), each from a session with that one corner loaded, and reads each back. The 0.1.4 models reuse the corner's SPEF. On T4 all 18 views were written and read back, and the netlist read-back, which links the kit's 0.1.4 views with the views' own SPEF, gave ``func`` setup +0.07 ns at the slow corner (L39: -0.06 ns) and hold +0.01 ns at the fast corner. The integration notes say which set sign-off used and which a chip flow should read (*Epidote-RIP integration notes*, Cell views).


Open points
-----------

- The routed repair's session loads four corners and so picks one reference pin for all of them, where sign-off picks one per corner, and it takes the slow_kit mean about 0.2 ns early. The 0.1 ns hold margins on inputs and outputs and the 0.25 ns setup margin on the ``clk`` inputs stand in for that difference. Only the own check, one corner a session, shows the port paths as sign-off would time them. Why the four-corner session places the slow_kit mean early was not found.
- The intake's clock branch differs from the mean by opposite signs at the two corners. Balancing it would ease both the setup and the hold of the object inputs, and was not tried.
- Sign-off itself reads only 0.1.3, so the 0.1.4 figures rest on the own check and the read-back.
