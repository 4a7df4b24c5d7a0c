Timer correlation on L39
========================

``make correlate`` on L39, the layout of sign-off run S12, with sign-off's extraction of it and S12's ``report.json``, three sessions side by side on 2026-12-25 after S12 had ended. The table is written by ``scripts/correlation_table.py`` and copied here unchanged. Slack in ns, compared as in the record *Timer correlation on L37*.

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
     - +1.966
     - +1.985
     - +0.063
     - +0.063
   * - func
     - slow
     - +0.207
     - +0.207
     - +0.292
     - +0.293
   * - func
     - typ
     - +1.349
     - +1.368
     - +0.180
     - +0.180
   * - shift
     - fast
     - +6.745
     - +6.833
     - +0.063
     - +0.063
   * - shift
     - slow
     - +5.083
     - +5.289
     - +0.292
     - +0.281
   * - shift
     - typ
     - +6.142
     - +6.272
     - +0.180
     - +0.180
   * - standby
     - fast
     - +2.484
     - +2.487
     - +0.141
     - +0.141
   * - standby
     - slow
     - +0.273
     - +0.274
     - +0.458
     - +0.458
   * - standby
     - typ
     - +1.681
     - +1.683
     - +0.265
     - +0.265

Largest difference: 206 ps

Every hold figure agrees within 11 ps (``shift`` at the slow corner) and the binding setup figure to the picosecond. The largest difference is again the port path from ``reg_rst_n`` to ``reg_awready`` in ``shift`` at the slow corner, 206 ps, where the two timers choose different reference pins. Both timers here read the platform's cell views.
