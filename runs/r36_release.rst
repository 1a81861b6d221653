Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 918be72, which holds the spare cells of r34, the output store's region and wire-length bound of r32, and the timing ECO's wire-margin rounds and the clock ECO's settled rounds of r35: synthesis, the flow to GDS, the hand-off views with the spare-cell list, the whole sign-off run with the main DRC rules, the project's own checks with their failing cases, and the views' read-back. It took 32 minutes on 8 layout threads. The layout reached GDS after 6 minutes and came out the same as r35's release candidate (the same netlist, 1,281,280 µm² of cells). On the same GDS, beside it, the kit's extra DRC rules ran in a run of their own (``signoff run --only drc -D rules=all``), the density rules in the variant ``evb-density`` (``make signoff-density``), and, once the whole run had passed, the release bars (``signoff run --release``). ``make power-reports``, ``make network-report NETWORK_RUN=r36``, ``make wire-margin``, ``make fill-capacitance FILL_CAP_BUILD=build`` and the metal-only trial (``make spare-trial``) ran on the same build afterwards, without redoing any layout stage.

Sign-off
--------

The sign-off command gave SIGNOFF PASS with the spare cells in the layout::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  slack        60 of 60 items passed, 429 s
    PASS  rtl          6 of 6 items passed, 509 s
    PASS  clocks       24 of 24 items passed, 524 s
    PASS  constrained  26 of 26 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 633 s
    PASS  lvs          13 of 13 items passed, 801 s
    PASS  drc          3 of 3 items passed, 876 s
    SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars passed, with the record check against this run's ``runs/signoff.csv`` (17 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The density variant (15 minutes) ran the main and the density rules on the same GDS and left TM2.c alone, open as the chip's::

    OPEN  drc          3 of 4 items passed, 859 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb [open: the chip's: ...]

The run of the kit's main and extra rules passed, in 52 minutes beside the other runs::

    PASS  drc          3 of 3 items passed, 3123 s
            note: density was not checked
    SIGNOFF PARTIAL evb (not signed off): 1 passed; not run: lock, design, bench, ...

Own checks
----------

Every own check passed, and each failed on its bad input in the same run::

    scan shift: all 16 chains pass
    reset check: no control output unknown
    mbist: self-test passes
    ok    utilization 53.6% (cells 1281280 um2, macros 1486157 um2, core 5159546 um2), target 52% within 2 points
    ok    core_clk skew 169 ps over 13284 registers, under 200 ps
    ok    Metal1    worst 0.2770 mA/um against 0.700 (40%) at VDD Metal1 (1966.3250, 18.9000)
    ok    every register within 150.0 um of a spare group's centre: worst 143.5 um, u_directory.compare_id[8]$_DFF_PP0_ to g70
    ok    94 spare flip-flops, each with leaves that drive fewer than 8 sinks at the listed distance
    views: 686 checks passed, 0 failed

The floorplan check, which ``make pnr-place`` runs on the placed design and which ``make signoff`` does not, failed at commit 9acfb8d on the 94 spare flip-flops outside the scan chains. Commit 918be72 counts spare flip-flops with their scan enable tied apart, and a copy of the placed design with one spare's scan enable on ``scan_en`` fails it. A first release run at 9acfb8d was stopped for this while its sign-off was running, and this run replaced it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (r31)
     - release 1.3 (r36)
   * - setup slack at slow, sign-off
     - +0.960 ns
     - +0.833 ns
   * - hold slack at slow, typical, fast
     - +0.062, +0.049, +0.034 ns
     - +0.245, +0.124, +0.036 ns
   * - register skew, sign-off / own check
     - 180 / 177 ps
     - 173 / 169 ps
   * - SRAM advance at slow
     - 0.880 to 0.924 ns
     - 0.885 to 0.933 ns
   * - cells after placement and repair
     - 1,192,986 µm² (51.9%)
     - 1,208,931 µm² (52.2%)
   * - cells routed
     - 1,262,313 µm² (53.3%)
     - 1,281,280 µm² (53.6%)
   * - spare cells
     - none
     - 94 groups, 1,598 cells, 19,443 µm², 0.23 µW
   * - setup with 10% more wire capacitance (``make wire-margin``)
     - +0.983 to +0.625 ns
     - +0.816 to +0.689 ns
   * - setup with the fill (``make fill-capacitance``)
     - +0.959 to +0.731 ns floating, +0.685 ns grounded
     - +0.809 to +0.673 ns floating, +0.655 ns grounded
   * - power, sign-off / router
     - 37.83 / 30.31 mW
     - 37.22 / 29.68 mW
   * - static IR drop, sign-off / own grid report
     - 3.36 mV / 5.70 mV
     - 4.76 mV / 7.01 mV

The worst path at slow with 10% more wire capacitance is now the port path from ``out_ready`` into the gate of the output stage's beat clock, which loses 0.13 ns (+0.82 to +0.69 ns). The timing ECO's wire-margin round had repaired setup once on the routed layout (r35). The combinational power fell from 4.69 to 4.31 mW in the sign-off's engine, since the store's select and data nets are shorter. The own grid report's worst drop moved to the output register, which the store's region put in the channel by the south edge, 650 µm from the nearest tap.

The fill's capacitance (``make fill-capacitance``) adds 8.8% (floating, median share) to 9.8% (grounded) to the wire capacitance at the typical corner (666.0 pF without fill, 724.9 pF floating, 731.5 pF grounded). On the sign-off's extraction the flow's timer reads setup at slow of +0.809 ns without the fill, +0.673 ns with it floating, +0.696 ns with the lowest floating share and +0.655 ns grounded, so the fill costs 0.113 to 0.154 ns against 0.23 to 0.27 ns in r31. Hold at fast falls from +0.029 ns to +0.012 ns (floating) and +0.008 ns (grounded). The timing ECO's setup margin follows this measurement: 0.16 ns, set in commit 3325c2c with run r36 named in the settings' comment. Rebuilt at that commit, the layout's DEF and netlist equal the release's, and its GDS differs only in header dates. The ECO makes no setup repair on this layout at either margin, since its worst slack before the ECO is +0.678 ns

Metal-only trial
----------------

``make spare-trial`` on this build put the spare buffer ``spare_g57_buf_2_0`` between ``u_control.g_counter[2].count[10]`` and one of its loads, and the sign-off's frozen check of the base layers passed with no cell added, removed, resized or moved and only the three touched nets rerouted (run r33 has the details).

Release 1.2
-----------

Release 1.2's commit 8a0f057 was built from its own checkout into an empty build folder through ``make pnr-place`` and gave r31's placement, 1,192,986 µm² of cells (51.9%), with every floorplan check passing. It was not taken to GDS.

Not run
-------

The RTL and the testbench are unchanged, so ``make model`` was not run. No layout with the spare cells but without the store's region was signed off.
