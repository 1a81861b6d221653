Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 1c191ae: synthesis, the flow to GDS, the whole sign-off run and the project's own checks. It took about 45 minutes for the layout and the sign-off. The sign-off command gave SIGNOFF PASS with 29 checks passed, and wrote ``runs/signoff.csv``. The layout is the same as that of r06, so its figures are the same, and the failures of r06 are gone: the testbench follows the one-macro self-test, the ignored inputs and the crossings are listed, and the mutant draw catches 26 of 30 and 18 of 20.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  placement    3 of 3 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  bench        16 of 16 items passed, 522 s
    PASS  parasitics   3 of 3 items passed, 563 s
    PASS  electrical   28 of 28 items passed, 567 s
    PASS  grid         7 of 7 items passed, 574 s
    PASS  corners      15 of 15 items passed, 577 s
    PASS  slack        60 of 60 items passed, 578 s
    PASS  crossings    10 of 10 items passed, 590 s
    PASS  exceptions   3 of 3 items passed, 949 s
    PASS  constrained  26 of 26 items passed, 954 s
    PASS  clocks       24 of 24 items passed, 954 s
    PASS  sdc          30 of 30 items passed, 973 s
    PASS  coverage     3 of 3 items passed, 1029 s
    PASS  routing      6 of 6 items passed, 1073 s
    PASS  rtl          6 of 6 items passed, 1079 s
    PASS  gatesim      24 of 24 items passed, 1094 s
    PASS  macros       19 of 19 items passed, 1097 s
    PASS  power        4 of 4 items passed, 1126 s
    PASS  ir           2 of 2 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1312 s
    PASS  lvs          13 of 13 items passed, 1698 s
    PASS  drc          3 of 3 items passed, 1782 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  core_clk skew 299 ps over 13283 registers, under 200 ps
    FAIL  u_bank[0].u_macro clocked 1.026 ns ahead of the core_clk registers, within 0.80 to 1.00 ns
    FAIL  u_bank[1].u_macro clocked 1.013 ns ahead of the core_clk registers, within 0.80 to 1.00 ns
    FAIL  u_bank[6].u_macro clocked 1.018 ns ahead of the core_clk registers, within 0.80 to 1.00 ns
    FAIL  u_bank[7].u_macro clocked 1.021 ns ahead of the core_clk registers, within 0.80 to 1.00 ns

.. list-table:: Own checks on the same layout
   :header-rows: 1
   :widths: 25 15 60

   * - check
     - result
     - figures
   * - scan shift
     - pass
     - all 16 chains deliver after exactly their length (885 or 886 flip-flops on the ``core_clk`` chains, 72 on chain 15)
   * - four-state reset
     - pass
     - no control output unknown after reset, on the RTL and on ``final.v``
   * - gate-level MBIST
     - pass
     - ``mbist_done`` after 51,302 cycles; a stuck bit in ``u_bank[5]`` sets its status bit and ``mbist_fail``
   * - clock
     - fail
     - ``core_clk`` skew 299 ps against 200 ps; banks 0, 1, 6 and 7 advanced 1.013 to 1.026 ns against 0.8 to 1.0 ns; utilization and port registers pass
   * - MBIST power
     - pass
     - every macro's window below the workload's 38.444 mW: banks 25.9 to 26.0 mW (67 to 68%), tag 22.2, pointers 23.5 and 23.6, queue 19.0 mW; activity on 100% of driver pins
   * - current density
     - pass
     - at 1.25 times the workload's currents against 70% of the LEF limits: Metal1 37%, Metal5 12%, TopMetal1 6%, worst via Via4 4%, TopVia1 2%

The command's own skew measure reads 0.370 ns and passes its clocks check, which holds only port registers to their mean arrival (0.125 ns here). The plan's register skew target and the SRAM advance window are the project's own, and stay open in ``signoff/pending``. ``make signoff`` stopped its own checks at the first failure on this run, so MBIST power and current density were run afterwards on the same checkout with ``make -k``, and ``make signoff`` now runs every check even when one fails.
