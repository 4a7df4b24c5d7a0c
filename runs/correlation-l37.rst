Timer correlation on L37
========================

``make correlate`` on L37, the layout of sign-off run S9, with sign-off's extraction of it and S9's ``report.json``: the flow's timer one mode and corner a session, three sessions side by side, on 2026-12-25 after S9 had ended. The table is written by ``scripts/correlation_table.py`` and copied here unchanged. Slack in ns. The flow's figure is the worst of all its path groups, and sign-off's the worst of its setup and output setup items, and of its hold and output hold items.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func
     - fast
     - +1.904
     - +2.004
     - -0.016
     - +0.011
   * - func
     - slow
     - +0.075
     - +0.075
     - +0.194
     - +0.196
   * - func
     - typ
     - +1.453
     - +1.426
     - +0.098
     - +0.098
   * - shift
     - fast
     - +7.010
     - +7.093
     - -0.016
     - +0.011
   * - shift
     - slow
     - +5.745
     - +5.942
     - +0.178
     - +0.196
   * - shift
     - typ
     - +6.552
     - +6.674
     - +0.098
     - +0.098
   * - standby
     - fast
     - +2.689
     - +2.682
     - +0.106
     - +0.102
   * - standby
     - slow
     - +0.920
     - +0.977
     - +0.340
     - +0.337
   * - standby
     - typ
     - +2.053
     - +2.092
     - +0.195
     - +0.191

Largest difference: 197 ps

The binding setup figure (``func`` at the slow corner) agrees to the picosecond, +0.075 ns in both. The largest difference is again the combinational path from ``reg_rst_n`` to ``reg_wready`` in ``shift`` at the slow corner, which both timers count from one reference pin at launch and capture and which the flow reads 197 ps lower (274 ps on L32, record *Timer correlation on L32*).

Hold at the fast corner in ``func`` and ``shift`` is the one case where the two disagree in sign. The flow's worst is the output path from ``u_aon.u_clk_reset_sync.stage_second`` to ``scan_out[16]``, at -0.016 ns:

.. code-block:: text

   Endpoint: scan_out[16] (output port clocked by clk)
      0.837    0.837   clock network delay (propagated)
      1.110   data arrival time
      1.076    1.076   clock network delay (propagated)
      0.000    1.126   clock reconvergence pessimism
            1.126 ^ u_core.u_expander.u_output.pix_tdata[10]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     -0.016   slack (VIOLATED)

The flow takes the register ``pix_tdata[10]``, 1.076 ns into the switched tree, as the reference pin of the output budget, where the launching flop is always-on at 0.837 ns. Sign-off reads the same path at +0.177 ns, and its worst hold is a register path inside the expander at +0.011 ns, so the table's hold row compares two different paths. The routed repair, which loads both corners in one session and so picks another reference pin, read the ``clk`` group's worst hold at +0.011 ns and did not list this path among its ten worst.

The aim was 25 ps or better. It is met for every register-path figure and for the binding setup figure, and not for port paths, where the two timers choose their reference pins differently (193 ps on the ``scan_out[16]`` hold, 197 ps on the ``reg_wready`` setup).
