Constraints for repair at placement
===================================

Runs L6 and L7, RTL of 53c6e99 with the lane changes then in the working tree.

Cause
-----

Placement read the flow constraints, in which ``scan_en`` and ``test_mode`` are free. Timed at the functional clock, ``scan_en`` reaches the SCE pin of every one of 28,600 flops, and those paths led the repair from its first step. The repair judged the target out of reach and stopped early:

.. code-block:: text

        0 |  ... |   -1.625 |    -5686.3 |  11796 | u_core.g_lane\[2\].u_lane.u_buffer_0.a_rdata\[27\]$_DFF_P_/SCE
   [INFO RSZ-9960] The target was taken to be out of reach ...
   [WARNING RSZ-0062] Unable to repair all setup violations.

No mode of the sign-off times ``scan_en`` at the functional clock: ``func`` holds it at 0 and ``shift`` at 1, at 40 ns.

Fix
---

Placement and the clock-tree stage read the functional constraints. The shift paths are still timed there, since the flops' scan input checks hold whatever ``scan_en`` is, and the hold repair of the shift paths runs in a session that reads the shift constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints at placement
     - WNS (ns)
     - TNS (ns)
   * - L6
     - flow, ``scan_en`` free
     - -1.263
     - -125.268
   * - L7
     - func
     - -0.079
     - -0.143
