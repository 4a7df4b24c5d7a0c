Timer correlation on L32
========================

The flow's timer against sign-off's on one routed database: L32, the layout of sign-off run S5, with sign-off's extraction of it. ``make correlate`` times the final stage in the layout tool, one session for each mode and corner as sign-off does, with the same cell and macro views, and ``scripts/correlation_table.py`` writes the table below from those sessions and the run's ``report.json``. The table is generated and copied here unchanged. It ran in the clean checkout of S5 after that run, with five sessions side by side. Slack in ns; the flow's figure is the worst of all path groups, and sign-off's the worst of its setup and output setup items, and of its hold and output hold items.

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
     - +1.999
     - +1.967
     - +0.013
     - +0.013
   * - func
     - slow
     - +0.111
     - +0.110
     - +0.158
     - +0.157
   * - func
     - typ
     - +1.455
     - +1.389
     - +0.079
     - +0.079
   * - shift
     - fast
     - +6.965
     - +7.081
     - +0.013
     - +0.013
   * - shift
     - slow
     - +5.690
     - +5.963
     - +0.158
     - +0.157
   * - shift
     - typ
     - +6.496
     - +6.667
     - +0.079
     - +0.079
   * - standby
     - fast
     - +2.667
     - +2.692
     - +0.025
     - +0.025
   * - standby
     - slow
     - +0.845
     - +0.936
     - +0.158
     - +0.157
   * - standby
     - typ
     - +2.009
     - +2.072
     - +0.079
     - +0.079

Largest difference: 274 ps

Every hold figure agrees within 1 ps, and so does the binding setup figure (``func`` at the slow corner, +0.111 against +0.110 ns). The setup figures with time to spare differ by up to 274 ps, and all of those are port paths. A port budget counts from a reference pin, a register clock pin near the mean arrival, which each timer chooses with its own procedure, and the two credit clock reconvergence differently between that pin and the register at the other end. The largest case is in ``shift`` at the slow corner: the combinational path from ``reg_rst_n`` to ``reg_wready`` counts from one reference pin at both ends, and the flow takes that pin's late arrival (2.875 ns) at launch and its early arrival (2.601 ns) at capture with no reconvergence credit. The 0.27 ns between them is the 5% clock derate on 2.7 ns of tree:

.. code-block:: text

   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: reg_wready (output port clocked by reg_clk)
      2.875    2.875   clock network delay (propagated)
     16.000   18.875 ^ input external delay
     ...
     20.712   data arrival time
      2.601   42.601   clock network delay (propagated)
      0.000   42.401   clock reconvergence pessimism
    -16.000   26.401   output external delay
      5.690   slack (MET)

Sign-off reads the same path at +5.964 ns. In ``standby`` at the slow corner the flow reads the output path of ``bus_out_data[21]`` 91 ps worse than sign-off, with a reconvergence credit of 0.162 ns against its reference pin. The flow reads lower than sign-off everywhere but in ``func`` at the typical and fast corners, where sign-off's worst is the input path from ``obj_tlast`` into the intake and the flow reads 66 ps and 32 ps more, with over 1.3 ns to spare.

The aim was 25 ps or better. It is met for hold everywhere and for the binding setup figure, and not for setup on port paths with more than 0.8 ns to spare.
