Closure sign-off from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 984b78e, with the sign-off's DRC rule set ``density`` (the main rules and the density rules after fill): synthesis, the flow to GDS with the clock ECO and the timing ECO, the hand-off views, the whole sign-off run, the project's own checks and the views' read-back. It took 62 minutes 47 seconds on 8 layout threads. The layout is the same as that of r13, figure for figure, with the fill of r14 added to its GDS.

The sign-off command gave SIGNOFF OPEN: 28 checks passed and one, ``drc``, is open on the single rule in ``signoff/pending``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  placement    3 of 3 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  grid         7 of 7 items passed, 497 s
    PASS  antenna      1 of 1 items passed, 549 s
    PASS  parasitics   3 of 3 items passed, 888 s
    PASS  electrical   28 of 28 items passed, 891 s
    PASS  bench        16 of 16 items passed, 920 s
    PASS  corners      15 of 15 items passed, 1006 s
    PASS  slack        60 of 60 items passed, 1012 s
    PASS  crossings    10 of 10 items passed, 1056 s
    PASS  coverage     3 of 3 items passed, 1075 s
    PASS  gatesim      24 of 24 items passed, 1143 s
    PASS  power        4 of 4 items passed, 1149 s
    PASS  rtl          6 of 6 items passed, 1216 s
    PASS  exceptions   3 of 3 items passed, 1219 s
    PASS  clocks       24 of 24 items passed, 1220 s
    PASS  constrained  26 of 26 items passed, 1221 s
    PASS  sdc          30 of 30 items passed, 1222 s
    PASS  macros       19 of 19 items passed, 1227 s
    PASS  routing      6 of 6 items passed, 1306 s
    PASS  ir           2 of 2 items passed, 1404 s
    PASS  mutants      2 of 2 items passed, 1537 s
    PASS  lvs          13 of 13 items passed, 1758 s
    OPEN  drc          3 of 4 items passed, 2367 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The open rule is TM2.c, the kit's global TopMetal2 density of 25%, which the block cannot meet because TopMetal2 is the chip's (r14). The run wrote ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - r08
     - r15
   * - setup slack, func and mbist, slow / typ / fast, ns
     - +0.045 / +1.99 / +2.71
     - +0.366 / +2.240 / +2.814
   * - setup slack, shift, slow, ns
     - +16.04
     - +16.45
   * - hold slack, slow / typ / fast, ns
     - +0.254 / +0.161 / +0.072
     - +0.253 / +0.145 / +0.055
   * - register skew at slow (project's clock check), ps
     - 299
     - 169
   * - SRAM clock advance at slow, ns
     - 0.938 to 1.026
     - 0.874 to 0.925
   * - port-register skew, core_clk, slow, ps
     - 125
     - 74
   * - clock-pin slew at typical, ps
     - 60
     - 99.9
   * - global-route overflow, edges
     - 32
     - 0
   * - power of the workload, mW
     - 38.44
     - 39.36
   * - static IR drop at the workload's power
     - 0.19% (2.29 mV)
     - 0.28% (3.40 mV)
   * - worst current density, share of 70% of the LEF limit (1.25 times the workload)
     - Metal1 37%
     - Metal1 30%, Via1 to Via4 10%
   * - DRC markers
     - 0 (main rules)
     - 1, TM2.c (main and density rules)
   * - cells placed, utilization
     - 55,185, 53.6%
     - 56,606, 53.8%
   * - latency without contention, cycles
     - 13
     - 14 (the new same-cycle empty header case)

The project's own checks passed: scan shift through all 16 chains, the four-state reset check on the RTL and the netlist, gate-level MBIST (51,302 cycles, ``MBIST_STATUS`` 0x00010000), the MBIST status check on the RTL with a stuck cell, the clock check (skew 169 ps, advance 0.874 to 0.925 ns, utilization 53.8%), MBIST power (26.3 mW at most per macro window, 67% of the workload's 39.36 mW), and current density. The views' read-back passed its 62 checks.

Not covered by this run: the kit's extra DRC rules, which ran on the same GDS in a run of their own (``signoff run --only drc -D rules=all``, recorded in r14). The fill's coupling is not in the extracted parasitics (r14). The MBIST power check sets a window power from the router's power engine against the sign-off's workload power, which reads the scan flip-flops' internal power about twice as high, so its margin is wider than the same engine would give (26.3 against 32.0 mW there, 82%).
