Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 3947da2, with the sign-off's DRC rule set ``density``: synthesis, the flow to GDS with the clock ECO and the timing ECO at its new 0.5 ns setup margin (r17), the hand-off views, the whole sign-off run, the project's own checks and the views' read-back. It took 85 minutes on 8 layout threads, beside other runs. The kit's extra DRC rules ran on the same GDS in a run of their own (``signoff run --only drc -D rules=all``), because the whole run with them takes over two hours more. ``make power-reports``, ``make wire-margin``, ``make check-cases`` and ``make views-check-bad`` followed on the same build, and the sign-off command's release bars (``signoff run --release``) ran on it as well.

The sign-off command gave SIGNOFF OPEN: 28 checks passed and ``drc`` is open on the single rule in ``signoff/pending``::

    PASS  slack        60 of 60 items passed, 1118 s
    PASS  clocks       24 of 24 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  lvs          13 of 13 items passed, 2015 s
    OPEN  drc          3 of 4 items passed, 2652 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb [open: tool: ...]
    SIGNOFF OPEN evb (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The extra rules, with the main and density rules, ran on the same GDS in 7,541 seconds beside other runs and left TM2.c alone::

    OPEN  drc          3 of 4 items passed, 7541 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb [open: tool: ...]

The release bars on the same build gave SIGNOFF FAIL on TM2.c alone, since a release accepts no open item, and left the extra rules out as at every release of over 10,000 cells. Their record check compared 19 figures with the ``runs/signoff.csv`` that this run had written, and passed::

    FAIL  drc          3 of 4 items passed, 2619 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL evb (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

TM2.c was tried again with the installed sign-off command (1.6d), on the candidate's GDS and on this one, and is still judged on the block. It stays in ``signoff/pending`` with its ``tool:`` reason. The run wrote ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - r15 and the candidate (r17)
     - r18
   * - setup slack, func and mbist, slow / typ / fast, ns
     - +0.366 / +2.240 / +2.814
     - +0.617 / +2.240 / +2.814
   * - setup slack, shift, slow, ns
     - +16.45
     - +16.44
   * - hold slack, slow / typ / fast, ns
     - +0.253 / +0.145 / +0.055
     - +0.252 / +0.146 / +0.054
   * - worst setup path at slow
     - ``u_directory.hdr_done[4]`` to the tag macro's ``A_ADDR[5]``
     - ``u_directory.bist_expect_d2`` to ``u_directory.bist_fail[2]``
   * - setup at slow with 10% more wire capacitance, flow's timer, ns
     - −0.345
     - +0.027
   * - register skew at slow (project's clock check), ps
     - 169
     - 170
   * - SRAM clock advance at slow, ns
     - 0.874 to 0.925
     - 0.873 to 0.924
   * - port-register skew, core_clk, slow, ps
     - 74
     - 74
   * - power of the workload, mW
     - 39.36
     - 39.36
   * - static IR drop at the workload's power
     - 0.28% (3.40 mV)
     - 0.28% (3.40 mV)
   * - worst current density, share of 70% of the LEF limit (1.25 times the workload)
     - Metal1 30%, Via1 to Via4 10%
     - Metal1 30%, Via1 to Via4 10%
   * - DRC markers, every rule
     - 1, TM2.c
     - 1, TM2.c
   * - cells placed, utilization
     - 56,606, 53.8%
     - 56,606, 53.8%

The timing ECO added 98 instances, as before, and resized more cells on the slow paths. Hold, skew, power and the grid did not move.

Own checks and views
--------------------

The project's own checks passed: scan shift through all 16 chains, the four-state reset check on the RTL and the netlist, gate-level MBIST (51,302 cycles, ``MBIST_STATUS`` 0x00010000), the MBIST status run on the RTL with a stuck cell, the clock check (skew 170 ps, advance 0.873 to 0.924 ns, utilization 53.8%), MBIST power (26.4 mW at most per macro window, 67% of the workload's 39.36 mW), and current density. Each failing case failed for its stated reason, the broken scan chains on the routed netlist too. The views' read-back passed its 64 checks, among them the abstract's antenna areas, and the timing models' arcs at the slow corner lie within 5 ps of the flat block's timing of the same ports (the check's bound).

``make power-reports`` gave the figures of r16 within 3 µW of load and 1 µA a tap: a worst drop of 5.09 mV on VDD and 5.14 mV on VSS (0.43%) at 39.95 mW, and Metal1 at 29% of its share::

    rail   drop mV       %  mean mV  layer          x um      y um  cell pin
    VDD       5.09   0.424     1.93  Metal1      2470.99    434.21  u_output.u_store.g_entry[15].data[7]$_DFF_PP0_/VDD
    VSS       5.14   0.428     1.91  Metal1      1658.85    423.57  rebuffer3765/VSS

    layer     rail      x um      y um        mA  width um   density unit    LEF limit 70% limit  of 70%
    Metal1    VDD    2555.76    434.70    0.0885      0.44    0.2012 mA/um       1.000     0.700     29%
    TopMetal1 VSS    1981.50    657.72    5.0831      10.0    0.5083 mA/um      15.000    10.500      5%
    Via1      VDD    2559.85    434.70    0.0993    4 cuts    0.0248 mA/cut      0.400     0.280      9%

``make wire-margin``::

    margin 1.00 func  setup slow   0.513  hold slow   0.235  hold fast   0.079
    margin 1.10 func  setup slow   0.027  hold slow   0.256  hold fast   0.081
    margin 1.00 shift setup slow  16.471  hold slow   0.235  hold fast   0.079
    margin 1.10 shift setup slow  16.385  hold slow   0.256  hold fast   0.081

Not covered by this run: the fill's real capacitance, which the margin run bounds. The sign-off's ``clock_skew_ns`` figure reads 227 ps, and its method is not documented, while the project's clock check, the spread of the registers' arrivals, reads 170 ps. The timing models cover the functional mode only.
