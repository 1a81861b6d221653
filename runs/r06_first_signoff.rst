First whole sign-off run
========================

``signoff run signoff/evb.toml`` ran whole on the routed layout of commit 835583a (a clean checkout of that commit with its built ``final.def``, ``final.gds`` and synthesized netlist) in 29 minutes 49 seconds. It ended SIGNOFF FAIL: 23 checks passed, and seven failed for four causes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - cause
   * - bench, coverage, mutants, gatesim
     - one cause: the testbench's ``mbist`` run still waited 14,000 cycles for ``mbist_done``, and the self-test now takes 51,302 (one macro at a time); every other run passed, on the RTL and on the synthesized and routed netlists from three random starts and from all ones
   * - structure
     - 29 inputs that the interface ignores (``ahb_haddr[1:0]``, ``htrans[0]``, ``hsize``, ``hburst``, ``hprot``, ``hwdata[31:16]``) were not listed as unread
   * - crossings
     - the handshake, its held data and the reset pins had no ``[[crossing]]`` entries
   * - record
     - ``runs/signoff.csv`` had no row yet

The summary lines of the run:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    FAIL  structure    5 of 6 items passed, 65 s
    PASS  placement    3 of 3 items passed, 72 s
    FAIL  crossings    2 of 4 items passed, 313 s
    PASS  antenna      1 of 1 items passed, 364 s
    PASS  grid         7 of 7 items passed, 378 s
    ERROR coverage     1 of 2 items passed, 390 s
    FAIL  bench        15 of 16 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 392 s
    ERROR mutants      0 of 1 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  electrical   28 of 28 items passed, 402 s
    PASS  corners      15 of 15 items passed, 452 s
    PASS  slack        60 of 60 items passed, 457 s
    PASS  exceptions   3 of 3 items passed, 735 s
    PASS  clocks       24 of 24 items passed, 744 s
    PASS  constrained  26 of 26 items passed, 752 s
    FAIL  gatesim      22 of 24 items passed, 753 s
    PASS  sdc          30 of 30 items passed, 764 s
    PASS  macros       19 of 19 items passed, 822 s
    PASS  power        4 of 4 items passed, 960 s
    PASS  rtl          6 of 6 items passed, 1031 s
    PASS  routing      6 of 6 items passed, 1041 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  lvs          13 of 13 items passed, 1668 s
    PASS  drc          3 of 3 items passed, 1777 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func and mbist; shift +16.04 ns)
     - +0.045 ns
   * - hold slack, fast / typical / slow
     - +0.072 / +0.161 / +0.254 ns
   * - clock latency, skew (sign-off's own measure), port register skew
     - 1.922 ns, 0.370 ns, 0.125 ns
   * - clock slew at the typical corner
     - 60 ps (limit 150)
   * - power at the workload, typical corner
     - 38.44 mW (clock 10.75, macros 5.15)
   * - static IR drop
     - 0.19% (2.29 mV), limit 1.6%
   * - DRC markers (main rules, extra rules not run), LVS
     - 0, clean
   * - router violations, antenna violations
     - 0, 0
   * - instances placed, utilization
     - 55,185, 53.6%
   * - wire length
     - 4.53 m, 472,554 vias

The project's own scripts were run on the same layout: scan shift through all 16 chains, the four-state reset check on the RTL and the routed netlist, the gate-level self-test (51,302 cycles) and its stuck-bit case, MBIST power per macro (banks 26.0 mW, 68% of the workload's 38.4 mW), and current density (worst Metal1 segment at 37% of the 70% share, worst via at 4%) all pass. The clock check fails: ``core_clk`` registers spread 299 ps at the slow corner against the 200 ps target, and four banks (0, 1, 6 and 7) get their clock 1.013 to 1.026 ns ahead of the registers against the 0.8 to 1.0 ns window. At the clock tree stage the spread was 127 ps and the advance 0.945 to 0.965 ns, so routing opened both.

The fixes that followed: the testbench's bound follows the specification (52,000 cycles), the ignored inputs are listed with their reason, and the crossings are listed by scheme.
