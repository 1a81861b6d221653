r41: Release 1.5
================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8`` ran on a clean checkout of commit 95067f4 with an empty build folder: synthesis, the flow to GDS, the hand-off views, the whole sign-off run with the main DRC rules, the own checks with their failing cases, the equivalence with release 1.4's RTL, and the views' read-back. The layout reached GDS after about 9 minutes, and the whole target took 42 minutes. The layout is the same as that of an earlier run of the same flow on the RTL before the assertions' last change (commit 05b67ee), since that change touched assertions alone: the cell area, the timing and power figures of both sign-off runs are equal.

The sign-off gives **SIGNOFF PASS** with 29 checks. The record check was not applicable, since the run wrote ``runs/signoff.csv`` anew. On the same build, ``make power-reports``, ``make network-report NETWORK_RUN=r41``, ``make wire-margin``, ``make fill-capacitance FILL_CAP_BUILD=build`` and ``make gate-report`` ran afterwards without redoing any layout stage, and beside them the kit's extra DRC rules ran in a run of their own (``signoff run --only lock,drc -D rules=all``), the density rules in the variant ``evb-density`` (``make signoff-density``), and the release bars (``signoff run --release``), which passed 30 checks with the renewed record:

.. code-block:: text

   SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   figures: power_mw=30.754 setup_slack_ns=0.96592 hold_slack_ns=0.031742 utilisation_pct=53.967 cell_area_um2=1.2983e+06

The extra rules passed in 3,379 s (``PASS  drc  3 of 3 items passed``), and the density variant left only TM2.c open, the chip's global TopMetal2 density, as for releases 1.3 and 1.4 (``OPEN  drc  3 of 4 items passed``).

Own checks
----------

Every own check and every failing case passes but the views' read-back, which fails on one port's timing model:

.. code-block:: text

   FAIL  out_data[0]   late  core_clk model  2.578  flat  2.588 (-0.010)  flat as constrained  2.718 (-0.140)
   FAIL  out_data[0]   early core_clk model  2.555  flat  2.566 (-0.011)  flat as constrained  2.438 (+0.117)
   views: 681 checks passed, 6 failed

The model of each mode at the slow corner gives ``out_data[0]``'s clock-to-output 10.3 and 10.6 ps below the flat block, and the check allows 10 ps. At typical and fast the same port is 7 and 4 ps below. In this layout the port is driven by an ``sg13g2_buf_1`` output buffer alone, while in release 1.4's a hold buffer drove it. The model was not mended in this release and the tolerance was not changed, so ``make signoff`` exits with an error on ``views-check``.

The equivalence with release 1.4's RTL passed both steps:

.. code-block:: text

   verdict EQUIVALENT (exit 0), 45872 of 45872 points compared in 2.3 s, 367 MB
   verdict EQUIVALENT (exit 0), 45167 of 45167 points compared in 63.8 s, 1554 MB
   the comparison with the store commit rejects the dropped event as expected

The first is the checkout against the store change's commit, register by register with each gate taken as a hold. The second is the store change against release 1.4's RTL from reset, at the ports and macro pins, with the 385 registers that have no partner listed under tools/. The assertions beside the new gates fire with their enables forced wrong:

.. code-block:: text

   group_open: a_group_load fires 19363 times, BENCH PASS
   group_shut: a_group_word fires 13 times, BENCH FAIL
   event_open: a_event_gate fires 26083 times, BENCH PASS
   bank_test_open: a_test_gate fires 28771 times, BENCH PASS

Power
-----

.. list-table:: Workload power at the typical corner (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - class (``make network-report``)
     - release 1.4's function, rebuilt (r40)
     - release 1.5, router
     - release 1.5, sign-off
   * - register clock tree
     - 7.792
     - 6.960
     - 6.960
   * - clock gates
     - 1.285
     - 1.269
     - 1.313
   * - flip-flops
     - 18.214
     - 7.997
     - 13.082
   * - other buffers and inverters
     - 3.243
     - 2.640
     - 2.644
   * - logic
     - 1.069
     - 1.120
     - 1.146
   * - macros
     - 5.143
     - 5.133
     - 5.139
   * - total
     - 37.289
     - 25.590
     - 30.754

The base's column is the sign-off's engine. ``make power-reports`` gives 25.773 mW in the router's engine and 30.754 mW in the sign-off's, against release 1.4's 29.69 and 37.23 mW (run r38): 13.2% and 17.4% less, beyond the aim of 10% in both engines. The flip-flops' clock pins draw 3.872 mW and their data pins 2.320 mW in the router's engine, against 4.386 and 4.426 mW in the base. 12,702 of the 13,588 flip-flops sit behind a clock gate. The grid carries 38.44 mW, 1.25 times the sign-off's figure, with a worst static drop of 6.21 mV (VDD) in the own grid report and 4.02 mV in the sign-off's.

Timing and layout
-----------------

``make gate-report`` reads every clock gate's enable at slow on the routed database. The sixteen new gates' enables have +2.185 ns (the store's group 3) to +4.777 ns of slack, and the worst enable of all is the beat gate's, +1.251 ns, from ``out_ready``. 1,460 register clock pins hang on leaves behind no gate, against 1,665 in the base.

``make wire-margin`` reads setup at slow of +1.003 ns on the plain wires and +0.851 ns with 10% more capacitance, 0.152 ns less, against the aim of 0.15 ns. The worst path with the raised wires runs from ``u_output.beat_word[5]`` into ``u_output.out_data[36]`` through the store's select, and on the plain wires from a bank macro into its read register. The timing ECO's own wire-margin round read 0.098 ns on the flow's extraction and repaired nothing more. A trial layout with the ECO's aim lowered from 0.12 to 0.09 ns (``wire_margin_loss``, not kept) repaired to 0.086 ns on the flow's extraction, but ``make wire-margin`` read the same +1.003 and +0.851 ns, because the path that loses most on the sign-off's nominal extraction is not the one the flow's extraction ranks worst. The same trial left the views' read-back failing on ``out_data[0]`` as before.

``make fill-capacitance`` drew the GDS's 1,209,669 fill rectangles into the sign-off's extraction. The fill adds 8.6% to the wire capacitance when it floats (686.1 to 745.5 pF) and 9.7% when it is grounded (752.8 pF). In the flow's timer on the sign-off's extraction setup at slow reads:

.. code-block:: text

   signoff_none      margin 1.00 func  setup slow   0.964  hold slow   0.181  hold fast   0.032
   signoff_floating  margin 1.00 func  setup slow   0.967  hold slow   0.212  hold fast   0.034
   signoff_grounded  margin 1.00 func  setup slow   0.942  hold slow   0.211  hold fast   0.035

So the fill costs setup nothing when it floats, as drawn, and 0.022 ns if it were grounded, against 0.136 and 0.154 ns in release 1.3's layout (r36), whose worst path was the port path from ``out_ready``. Hold gains from the fill.

Not run
-------

The sign-off's mutant draw held one mutant of the new logic, ``arrive_valid`` stuck at 1 in a store copy's load enable, which the sign-off set aside by rule as a change of idle pins only. ``make check-assertions-bad`` forces the same enable open and ``a_group_load`` fires. No hand mutants beyond those forced enables were run. The six survivors are release 1.3's.

The protocol models (``make model``) were not run, since the block's protocols did not change. The spare trial (``make spare-trial``) was not run on this layout. The sign-off's engine has no figure at placement (run r40).
