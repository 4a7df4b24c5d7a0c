Power and static drop of L24 in the peak window
================================================

Until now sign-off took power over the whole workload run, whose average includes the start-up, the intake of each frame, the waits between bands and the last band of each frame, when the lanes are idle. We now take it over the workload's peak phase, one band streamed at full rate while every lane merges the next band and ``bus_in`` toggles in every cycle. The testbench finds that band from the bitmap stream and prints its edges as ``peak_from_ns`` and ``peak_to_ns``, and the ``[power]`` section of the sign-off configuration names them. *Epidote-RIP specification* gives the rule and the toggle counts that confirm it (Power domains and sequencing, Power window).

Run
---

We ran the power and drop checks on layout L24 (7_eco, the layout of sign-off run S4) from a scratch copy of the sign-off configuration whose files pointed at a saved copy of that layout, with ``--only power,ir -j 4``. The run took 30 minutes (power 655 s, drop 1,163 s). The testbench's checks passed beforehand on the RTL (``--only lock,design,bench``, 12 of 12 runs and 16 of 16 items).

.. code-block:: text

   PASS  power        4 of 4 items passed, 655 s
           note: activity is counted from 277015 to 283622 ns of the run's 299984
     total: 189.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           3 of 3 items passed, 1163 s
     drop/VDD_AON: 0.52133 % (at most 1.6), 6.26 mV at rebuffer5294 (1945.51, 997.642)
     drop/VDD_SW: 0.40192 % (at most 1.6), 4.82 mV at u_core.g_lane[1].u_lane.u_queue.entries[1][99]$_DFFE_PP_ (1092.53, 1851.71)
     drop/VSS: 0.59458 % (at most 1.6), 7.13 mV at input48053 (5.725, 1115.31)

The window is 6,607 ns (1,024 cycles), the seventh band of the second frame in sign-off's run of the routed netlist, which printed the same edges as Verilator's run of the RTL.

Results
-------

Power in the window is 189.8 mW, 12.6% above the whole-run figure of S4 on the same layout (168.5 mW). Clock power (44.7 mW) hardly changes between the two, so the rise is smaller than the 29% rise in toggles. The switched rail carries 162 mW and the always-on rail 27.8 mW, almost what it carried over the whole run, because the bus stages toggle in every cycle of the workload.

We read the worst pin of each rail from the drop check's voltage files. The scaled columns multiply the drop by 1.25, since the drop is linear in the current.

.. list-table:: Worst static drop per rail, L24, peak window
   :header-rows: 1

   * - Rail
     - Drop (mV)
     - Drop (% of 1.2 V)
     - At 1.25 times (mV)
     - At 1.25 times (%)
     - Limit at 1.25 times
     - Worst pin (x, y in um)
   * - ``VDD_AON``
     - 6.26
     - 0.521
     - 7.82
     - 0.652
     - 2%
     - ``rebuffer5294`` (1945.51, 997.64)
   * - ``VDD_SW``
     - 4.82
     - 0.402
     - 6.03
     - 0.502
     - 2%
     - ``u_core.g_lane[1].u_lane.u_queue.entries[1][99]`` (1092.53, 1851.71)
   * - ``VSS``
     - 7.13
     - 0.595
     - 8.92
     - 0.743
     - 2%
     - ``input48053`` (5.73, 1115.31)

.. list-table:: Whole run (S4) against the peak window, L24
   :header-rows: 1

   * - Figure
     - Whole run
     - Peak window
   * - Power (mW)
     - 168.5
     - 189.8
   * - ``VDD_AON`` drop (mV)
     - 6.25
     - 6.26
   * - ``VDD_SW`` drop (mV)
     - 4.56
     - 4.82
   * - ``VSS`` drop (mV)
     - 6.96
     - 7.13

Every rail stays below 0.75% at 1.25 times the peak power, against the 2% limit. The worst pins are the ones of S4. ``VSS`` is worst at the input buffer of ``bus_in_data[148]`` on the west edge, ``VDD_AON`` in the bus channel east of the middle, and ``VDD_SW`` in the north-west, at lane 1's message queue.

The maps in ``doc/figures`` (``drop_VDD_AON.png``, ``drop_VDD_SW.png``, ``drop_VSS.png``) were first drawn from these voltage files by ``scripts/drop_map.py``, framed by the DEF's die area, and are now drawn from those of L32 (below). Each bin shows its worst pin, and grey bins hold no pin of the rail, such as the SRAMs and the other domain.

L32 in the peak window
----------------------

Sign-off run S5 on L32 takes power and drop over the same window (277,015 to 283,622 ns) as part of the whole run:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1014 s
     total: 185 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           3 of 3 items passed, 1542 s
     drop/VDD_AON: 0.76425 % (at most 1.6), 9.17 mV at rebuffer5450 (1979.97, 1126.27)
     drop/VDD_SW: 0.44167 % (at most 1.6), 5.3 mV at u_core.g_lane[0].u_lane._11819_ (729.601, 1662.78)
     drop/VSS: 0.68025 % (at most 1.6), 8.16 mV at input51265 (7.856, 1122.35)

.. list-table:: Peak window, L24 against L32
   :header-rows: 1

   * - Figure
     - L24
     - L32 (S5)
     - L32 at 1.25 times
   * - Power (mW)
     - 189.8
     - 185.0
     - 231.3
   * - ``VDD_AON`` drop (mV, %)
     - 6.26, 0.521
     - 9.17, 0.764
     - 11.46, 0.955
   * - ``VDD_SW`` drop (mV, %)
     - 4.82, 0.402
     - 5.30, 0.442
     - 6.63, 0.552
   * - ``VSS`` drop (mV, %)
     - 7.13, 0.595
     - 8.16, 0.680
     - 10.20, 0.850

Power fell with the 0.226 mm2 of cells that L32 no longer has, most of them hold cells. The ``VDD_AON`` drop rose by 2.9 mV although that rail's load hardly changed. Its worst pin moved from x = 1,945 um to 1,980 um along the always-on channel, between the middle and east taps, and the cause of the rise was not analysed. Every rail stays under 1% at 1.25 times the power, against the 2% limit.

Not checked
-----------

- The drop is static, with ideal supplies at the TopMetal2 pin shapes. Dynamic drop was not analysed.
- The 1.25 times columns are scaled by hand and were not run.
- Glitch power is left out, because the activity comes from a run without cell delays.
- The simulator and Verilator draw different scenes from the same seed, so the window that sign-off uses is not the one in which we counted toggles with the simulator. Both are the seventh band of the second frame, and in Verilator's run the lanes' merge counts confirm it.
- A workload run that finds no window prints no ``peak_from_ns``, and the power check should then fail on the missing figure. We have not run that case.
- The drop map script was seen to stop with an error on a missing file, a wrong header, a field that is not a number, a short row, a file with no pins and a DEF without a die area.
