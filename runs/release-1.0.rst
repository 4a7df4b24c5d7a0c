Release 1.0
===========

Release 1.0 of ``epidote_rip`` is commit 28c6989, layout L32. On 2026-12-25 its clean checkout, with the build folder that run S5 had made from empty, ran ``make signoff`` (run S6) and then ``signoff run signoff/epidote_rip.toml --release`` (run R1), both alone on the machine and both passing. The flow's stages were up to date by content, since no layout input changed between 21ee5cd and 28c6989, so make redid only the own checks and the sign-off run. Unlike S5, both runs stood beside the lock folder, and sign-off's lock and record checks passed.

Run S6
------

``make signoff`` from 03:10 to 03:50, exit 0. The own checks passed as in S5 (floorplan, domains, clocks, TopMetal2, switched cells, the four-state run, equivalence, the scan shift and the clamp simulation), and the whole run gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epidote_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run R1
------

``signoff run signoff/epidote_rip.toml --release --out build/release`` from 03:50 to 04:19 (29 min), exit 0, with the release flag set in its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  slack        63 of 63 items passed, 808 s
   PASS  ir           3 of 3 items passed, 1324 s
   PASS  lvs          12 of 12 items passed, 1615 s
   PASS  drc          3 of 3 items passed, 1716 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=3.4581e+06 wire_length_um=1.4577e+07 power_mw=185.04 period_ns=6.451
   setup_slack_ns=0.10975 hold_slack_ns=0.012875 ...
   SIGNOFF PASS epidote_rip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of S5, which ``runs/signoff.csv`` holds.

Not in the release
------------------

- The kit's extra DRC rules and its density rules, which a release of this size leaves out, and the SRAMs' insides, which are the kit's black boxes.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge: the configuration freezes no layout, lists no committed view, has no hardened block and plants no fault.
- The hand-off views are not judged by sign-off. At 28c6989 ``make views`` stops on L32 in the read-back of the timing models, whose 16 constant scan outputs have no arcs. Commit 9f07b3a, which changes only the read-back script, mends that, and its run on the release's database is given below.
