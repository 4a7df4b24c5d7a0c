Timer correlation on L38
========================

``make correlate`` on L38, the layout of sign-off run S10, with sign-off's extraction of it and S10's ``report.json``, three sessions side by side on 2026-12-25 after S10 had ended. The table is written by ``scripts/correlation_table.py`` and copied here unchanged. Slack in ns, compared as in the record *Timer correlation on L37*.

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
     - +2.144
     - +2.163
     - +0.012
     - +0.012
   * - func
     - slow
     - +0.207
     - +0.207
     - +0.208
     - +0.208
   * - func
     - typ
     - +1.625
     - +1.644
     - +0.089
     - +0.089
   * - shift
     - fast
     - +6.750
     - +6.838
     - +0.012
     - +0.012
   * - shift
     - slow
     - +5.099
     - +5.305
     - +0.208
     - +0.208
   * - shift
     - typ
     - +6.152
     - +6.281
     - +0.089
     - +0.089
   * - standby
     - fast
     - +2.484
     - +2.487
     - +0.117
     - +0.117
   * - standby
     - slow
     - +0.273
     - +0.273
     - +0.430
     - +0.428
   * - standby
     - typ
     - +1.681
     - +1.683
     - +0.235
     - +0.234

Largest difference: 206 ps

Every hold figure agrees within 2 ps, and the binding setup figure (``func`` at the slow corner) to the picosecond, +0.207 ns in both. The flow's worst hold on L37, the ``scan_out[16]`` output path counted from a switched register's clock pin, does not recur: on L38 the flow's worst hold at the fast corner is a register path in the expander at +0.012 ns, as in sign-off. The setup figures with time to spare differ by up to 206 ps, on the port path from ``reg_rst_n`` to ``reg_awready`` in ``shift`` at the slow corner, where the two timers choose different reference pins (record *Timer correlation on L32*). The aim of 25 ps is met for every hold figure and the binding setup figure, and not in ``shift``, where the worst setup paths have over 5 ns to spare and differ by 88 to 206 ps.
