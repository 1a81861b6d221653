r42: Release 1.5, wire margin and views mended
==============================================

Run r41 signed off release 1.5 with two own targets missed: setup at slow lost 0.152 ns with 10% more wire capacitance against the aim of 0.15 ns, and the views' read-back failed on the timing model of ``out_data[0]`` at slow. Both causes lay outside the RTL. The flow and the check were mended (commits 523b657 and ce40ab2), and ``make signoff SIGNOFF_FLAGS=--record THREADS=8 PNR_THREADS=8`` ran on a clean checkout of commit 3b42318 with an empty build folder. The whole target took 38 minutes and ended without error.

.. code-block:: text

   SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   figures: power_mw=30.758 setup_slack_ns=1.0027 hold_slack_ns=0.031772 utilisation_pct=53.970 cell_area_um2=1.29847e+06

The run wrote ``runs/signoff.csv`` anew, so its record check was not applicable, and the release bars of the same build (``signoff run signoff/evb.toml --release``) passed 30 checks with that record. On the same build, ``make wire-margin``, ``make gate-report``, ``make power-reports``, ``make network-report NETWORK_RUN=r42`` and ``make fill-capacitance FILL_CAP_BUILD=build`` ran afterwards without redoing any layout stage, and beside them the kit's extra DRC rules (``signoff run signoff/evb.toml -D rules=all --only lock,drc``) and the density variant (``make signoff-density``) ran in runs of their own.

The extra rules passed in 3,271 s (``PASS  drc  3 of 3 items passed``), and the density variant left only TM2.c open, the chip's global TopMetal2 density, as for releases 1.3 and 1.4 (``OPEN  drc  3 of 4 items passed``). CI (``.ci/run`` on a clean worktree with an empty HOME) passed on commit 8f18666 in 674 s.

The RTL, the testbench and the synthesized netlist are r41's, and the clock ECO's DEF (``16_clock_eco``) equals r41's. The layouts part at the timing ECO.

Wire margin
-----------

The timing ECO measures the loss on its own extraction and repairs setup on the raised wires up to the plain wires' worst slack less 0.12 ns. In r41 it read the plain worst slack as 0.879 ns, on paths from ``core_rst_n`` that the layout's constraints bound by ``set_max_delay`` with ``test_mode`` left free. No mode times them so: in the functional mode they have more than 3 ns of slack, and the worst plain path is a bank read at +1.003 ns. The ECO therefore aimed at 0.759 ns on the raised wires, and the store's beat select into ``u_output.out_data[36]``, at 0.851 ns there, was never repaired. That path runs through six ``sg13g2_inv_1`` and ``sg13g2_buf_1`` cells on long nets, each 0.4 to 0.58 ns at slow.

The rounds now take the worst slack over every path but those from the reset pins, ``mbist_en``, ``scan_en`` and ``test_mode``, grouped apart by ``group_path``. A first trial repaired with every move and added 146 instances and 2,041 µm² of cells, which took utilization to 54.05%, over the bound. The kept version repairs by sizing alone:

.. code-block:: text

   wire margin 1: setup 1.003 ns, 0.704 ns with wires at 1.10
   wire_margin_1: 0 instances more, 47 nets to route again
   wire margin 2: setup 1.042 ns, 0.897 ns with wires at 1.10
   wire_margin_2: 0 instances more, 16 nets to route again
   wire margin 3: setup 1.040 ns, 0.919 ns with wires at 1.10
   wire_margin_3: 0 instances more, 2 nets to route again

``make wire-margin`` then reads:

.. code-block:: text

   margin 1.00 func  setup slow   1.040  hold slow   0.170  hold fast   0.033
   margin 1.10 func  setup slow   0.922  hold slow   0.207  hold fast   0.031
   margin 1.00 shift setup slow  16.843  hold slow   0.171  hold fast   0.033
   margin 1.10 shift setup slow  16.758  hold slow   0.207  hold fast   0.031

The loss is 0.118 ns, within the aim of 0.15 ns, and the sizing cost 163 µm² of cells. A second trial with an aim of 0.14 ns read 0.110 ns and was not kept, since 0.12 ns is the specification's setting.

Views
-----

The read-back compared each output's clock-to-output in the model with the flat block's at a port load of 10 fF, and read the model's tables at 10 fF. The model indexes them by the capacitance of the whole net that its pin drives, and gives ``out_data[0]`` a pin capacitance of 2.63 fF, the block's own wire to the port. A top's timer adds it: with 10 fF on a top's port the model gives 2.5905 ns, read at 12.6 fF, against the flat block's 2.588 ns. The check now reads each output's tables at 10 fF plus that capacitance. The tolerance of 10 ps is unchanged.

.. code-block:: text

   before  FAIL  out_data[0]   late  core_clk model  2.578  flat  2.588 (-0.010)
   after   ok    out_data[0]   late  core_clk model  2.590  flat  2.588 (+0.002)
   views: 687 checks passed, 0 failed

Every model is now within 3 ps of the flat block. ``make views-check-timing-bad`` gives the comparison its failing case on the routed layout, a copy of the functional model at slow with ``out_data[0]`` 12 ps late, and ``make signoff`` runs it:

.. code-block:: text

   FAIL  out_data[0]   late  core_clk model  2.602  flat  2.588 (+0.014)
   FAIL  out_data[0]   early core_clk model  2.578  flat  2.566 (+0.012)
   check_views_timing rejects out_data[0] 12 ps late as expected

Own checks
----------

Every own check passes and fails on its bad input. The equivalence with release 1.4's RTL passed both steps, and the store step now has a failing case, ``out_valid`` set by the reset beside the store (``make equiv-base-store-bad``):

.. code-block:: text

   verdict EQUIVALENT (exit 0), 45872 of 45872 points compared in 1.8 s, 359 MB
   verdict EQUIVALENT (exit 0), 45167 of 45167 points compared in 53.0 s, 1645 MB
   the comparison with the store commit rejects the dropped event as expected
   the comparison from reset rejects the output valid from reset as expected

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r41 (95067f4)
     - r42 (3b42318)
   * - power, sign-off's and router's engines
     - 30.754, 25.773 mW
     - 30.758, 25.777 mW
   * - cell area, utilization
     - 1,298,303 µm², 53.967%
     - 1,298,466 µm², 53.970%
   * - placed instances
     - 57,410
     - 57,410
   * - setup at slow, func; fast; shift at slow
     - +0.966, +2.878, +16.695 ns
     - +1.003, +2.879, +16.832 ns
   * - hold at slow, typical, fast
     - +0.180, +0.112, +0.032 ns
     - +0.179, +0.112, +0.032 ns
   * - setup at slow with 10% more wire capacitance
     - +1.003 to +0.851 ns (0.152 ns)
     - +1.040 to +0.922 ns (0.118 ns)
   * - fill's cost to setup at slow, floating and grounded
     - none, 0.022 ns
     - none, 0.018 ns
   * - register skew, sign-off and own check
     - 175, 176 ps
     - 175, 176 ps
   * - SRAM clock advance at slow
     - 0.884 to 0.931 ns
     - 0.883 to 0.925 ns
   * - static IR drop, sign-off and own grid report
     - 4.02, 6.21 mV
     - 4.02, 6.21 mV
   * - DC current density, Metal1 and vias (own check)
     - 42%, 13%
     - 42%, 13%
   * - new clock gates' worst enable slack at slow
     - +2.185 ns
     - +2.175 ns
   * - views' read-back
     - 681 of 687
     - 687 of 687

The power by class in both engines, the flip-flops' pins (3.872 mW clock, 2.320 mW data in the router's engine) and the register counts (13,588, of which 12,702 behind a clock gate) are within 0.01 mW of r41's, and the register counts are the same. The fill adds 8.6% to the wire capacitance when it floats (686.2 to 745.5 pF) and 9.7% when grounded (752.9 pF). In the flow's timer on the sign-off's extraction, setup at slow reads +1.001 ns without fill, +1.006 ns with it floating and +0.983 ns with it grounded.

Not run
-------

No mutants beyond the sign-off's draw and ``make check-assertions-bad`` were run, since the RTL is r41's. The protocol models (``make model``) and the spare trial (``make spare-trial``) were not run.
