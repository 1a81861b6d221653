Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 8a0f057, which holds the clock, reset and scan-enable trees of r30, the hold margin by endpoint of r29 and the wire table and extraction of r28: synthesis, the flow to GDS, the hand-off views, the whole sign-off run with the main DRC rules, the project's own checks and the views' read-back. It took 44 minutes on 8 layout threads; the layout reached GDS after 9 minutes and came out the same as r30's layout I (1,262,313 µm² of cells, the same SRAM advances and skew). The lock check ran there and passed, with the locked limits and testbench. On the same GDS, beside it, the kit's extra DRC rules ran in a run of their own (``signoff run --only drc -D rules=all``), the density rules in the variant ``evb-density`` (``make signoff-density``), and, once the whole run had passed, the release bars (``signoff run --release``). ``make power-reports``, ``make network-report NETWORK_RUN=r31``, ``make wire-margin`` and ``make fill-capacitance FILL_CAP_BUILD=build`` ran on the same build afterwards, without redoing any layout stage. The figures of release 1.1 come from ``make network-report NETWORK_RUN=r27`` on the r27 build, which the new target read without changing it.

Sign-off
--------

The sign-off command gave SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 610 s
    PASS  clocks       24 of 24 items passed, 818 s
    PASS  power        4 of 4 items passed, 820 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1277 s
    PASS  lvs          13 of 13 items passed, 1315 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run of the kit's main and extra rules passed, in 72 minutes beside the other runs::

    PASS  drc          3 of 3 items passed, 4344 s
            note: density was not checked
    SIGNOFF PARTIAL evb (not signed off): 1 passed; not run: lock, design, bench, ...

The density variant (21 minutes) ran the main and the density rules on the same GDS and left TM2.c alone, open as the chip's::

    OPEN  drc          3 of 4 items passed, 1277 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1974.48, 663.39) in evb [open: the chip's: ...]

The release bars passed, with the record check against this run's ``runs/signoff.csv`` (23 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, the clock check's bound on routed utilization among them::

    ok    utilization 53.3% (cells 1262313 um2, macros 1486157 um2, core 5159546 um2), target 52% within 2 points
    ok    core_clk skew 177 ps over 13284 registers, under 200 ps
    ok    Metal1    worst 0.2031 mA/um against 0.700 (29%) at VSS Metal1 (1980.8550, 635.0400)
    ok    MBIST u_bank[2] 25.000 mW (macros 10.900 mW), 66% of the workload's 37.829 mW
    views: 665 checks passed, 0 failed

With it the clock check's pending row is gone, and ``signoff/pending`` holds the density variant's TM2.c alone.

Before and after
----------------

.. list-table:: release 1.1 (r27) against release 1.2 (r31)
   :header-rows: 1

   * - figure
     - r27
     - r31
   * - setup slack at slow, sign-off
     - +0.628 ns
     - +0.960 ns
   * - hold slack at slow, typical, fast, sign-off
     - +0.203, +0.128, +0.080 ns
     - +0.062, +0.049, +0.034 ns
   * - register skew, sign-off's clock_skew_ns
     - 175 ps
     - 180 ps
   * - registers' clock slew at typical, sign-off's clock_slew_ps
     - 96.7 ps
     - 121.3 ps
   * - placed instances, cell area
     - 56,400, 1,303,799 µm²
     - 55,276, 1,262,313 µm²
   * - utilization after placement and repair, routed
     - 52.4%, 54.1%
     - 51.9%, 53.3%
   * - register clock tree
     - 3,760 cells, 65,714 µm²
     - 4,176 cells, 47,454 µm²
   * - leaves, of them ``sg13g2_buf_8`` or ``_16``
     - 2,447, 908
     - 2,763, 24
   * - SRAM branch
     - 23 cells, 695 µm²
     - 13 cells, 388 µm²
   * - reset trees
     - 3,142 cells, 43,820 µm²
     - 3,162 cells, 37,540 µm²
   * - scan-enable tree
     - 2,907 cells, 24,583 µm²
     - 2,786 cells, 20,372 µm²
   * - hold buffers
     - 1,941 cells, 17,752 µm²
     - 1,135 cells, 9,765 µm²
   * - other repair buffers and inverters
     - 8,763 cells, 63,673 µm²
     - 8,144 cells, 58,979 µm²
   * - power, sign-off's engine
     - 38.92 mW
     - 37.83 mW
   * - power, router's engine (``make power-reports``)
     - 31.53 mW
     - 30.31 mW
   * - register clock tree's power, sign-off: internal, switching, total
     - 4.324, 4.641, 8.967 mW
     - 3.654, 4.480, 8.135 mW
   * - SRAM branch, clock gates
     - 0.551, 1.283 mW
     - 0.388, 1.285 mW
   * - flip-flops, sign-off; in the router the clock pins and the data pins
     - 18.217; 4.419 and 4.426 mW
     - 18.192; 4.376 and 4.426 mW
   * - macros, logic, other buffers, sign-off
     - 5.141, 1.052, 3.591 mW
     - 5.139, 1.097, 3.523 mW
   * - static IR drop, sign-off; own grid report at 1.25 times
     - 0.29%; 6.09 mV at 48.66 mW
     - 0.28%; 5.70 mV at 47.29 mW
   * - setup with 10% more wire capacitance
     - +0.614 to +0.467 ns
     - +0.983 to +0.625 ns

The network report traces its classes by connectivity: the register tree is every buffer and inverter between the clock ports and the registers' clock pins, clock gates apart, with the clock ECO's cells; the reset trees run back from every ``RESET_B`` and the scan-enable tree forward from ``scan_en``. Its register tree matches the sign-off's own list of clock cells member for member. Power is the workload's at the typical corner on the sign-off's extraction.

The register tree's worst recovery slack and the scan-enable tree's latest arrival were read by hand in the flow's timer on each release's routed database and the sign-off's slow SPEF, with the flow's constraints of this release: the reset pins' worst recovery slack is +0.652 ns in r27 and +1.006 ns in r31, and the latest arrival at the 13,966 scan-enable pins 2.54 and 5.05 ns, against a bound of 4.17 ns in release 1.1 and of 20 ns now.

The aims of a third less register-tree area and power, and of about 9% less power for the block, are missed; the README's Open section gives the best figures and what limits them.

Fill
----

``make fill-capacitance`` drew the GDS's 1,215,397 fill rectangles into the sign-off's extraction. The fill adds 8.6% to the wire capacitance when it floats (the median share of the Magic windows) and 10.3% when it is grounded, as in release 1.1. In the flow's timer on the sign-off's extraction, setup at slow reads::

    signoff_none      margin 1.00 func  setup slow   0.959  hold slow   0.063  hold fast   0.034
    signoff_floating  margin 1.00 func  setup slow   0.731  hold slow   0.131  hold fast   0.052
    signoff_grounded  margin 1.00 func  setup slow   0.685  hold slow   0.138  hold fast   0.051

The fill costs 0.23 to 0.27 ns, on the output stage's bank select into ``u_output.out_data[42]``, against 0.12 to 0.15 ns on release 1.1's port path. That path also makes the layout lose 0.358 ns with 10% more wire capacitance (``make wire-margin``: +0.983 to +0.625 ns), against 0.147 ns in r27: it runs through one-drive repair buffers on long nets, and placement repair on the calibrated wire table buffers less. Slew with the fill stays within the limit (+0.036 ns on the tightest pin). Hold gains from the fill.

The timing ECO's setup margin follows the measurement in commit c609515: 0.28 ns, against the 0.15 ns with which this run was built. The ECO repaired no setup path in this run, as its worst path had +1.09 ns before it. Rebuilt with ``make pnr-route`` on a clean checkout of that commit (9 minutes), the layout came out the same: every stage's database up to the clock ECO, the final DEF and netlist, and the GDS but for the dates in its headers are byte for byte the release's. The final database differs in two bytes beside the router's version stamp. Commit c9ed50d, which sources the hook files through one procedure, was rebuilt the same way (7 minutes) and gave the same DEF, netlist and GDS, and the same databases up to the clock ECO.

CI
--

``.ci/run`` passed on a clean clone of commit c609515 with an empty home folder, in 10.3 minutes: the sign-off's lock, design, testbench, coverage and mutant checks on the RTL, the flow through scan stitching, the floorplan check and the views' failing cases, equivalence of the stitched netlist (``EQUIVALENT``) and the early sign-off in every mode. The lock check was not applicable in that clone.

Release 1.1
-----------

A clean checkout of release 1.1's commit ac6b790, in a build of its own, ran ``make pnr-place`` through synthesis, placement and repair, and gave r27's 1,217,744 µm² of cells (52.4%) after placement and repair. It was not taken to GDS in this run.

Not run
-------

``make check-cases`` and ``make views-check-bad`` were not run on this build; CI runs ``views-check-bad`` on every landing. The sign-off's power step gives one internal power per instance, so its flip-flop power is not split by pin; the split above is the router's.
