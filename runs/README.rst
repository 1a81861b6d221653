Runs
====

One row for each run that decided something. WNS and TNS are the functional mode at the slow corner, hold at the fast corner. A dash is a figure that the run's stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 9 7 7 9 7 9 18

   * - run
     - commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area mm²
     - record
   * - r01
     - 15a6e97
     - synthesis at 16, 32, 64 blocks
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0.904 to 1.461 cells
     - `r01_frag_blocks.rst`_
   * - r02
     - 622d9f5
     - output stage unit testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r02_read_ahead_store.rst`_
   * - r03
     - d5edd26
     - early sign-off on the stitched placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r03_early_signoff_views.rst`_
   * - r04
     - 4ffa589
     - detailed placement
     - +0.420
     - 0
     - \-
     - \-
     - \-
     - 1.194 cells, 5.166 core
     - `r04_placement.rst`_
   * - r05
     - 835583a
     - GDS on the frozen outline
     - +0.343
     - 0
     - +0.074
     - 32 edges
     - 0
     - 1.280 cells, 5.160 core
     - `r05_freeze_and_route.rst`_
   * - r06
     - 835583a
     - whole sign-off
     - +0.045
     - 0
     - +0.072
     - \-
     - 0
     - 1.280 cells, 5.160 core
     - `r06_first_signoff.rst`_
   * - r07
     - 1c191ae
     - mutants on the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r07_mutants.rst`_
   * - r08
     - 1c191ae
     - make signoff from a clean checkout: SIGNOFF PASS
     - +0.045
     - 0
     - +0.072
     - 32 edges
     - 0
     - 1.280 cells, 5.160 core
     - `r08_clean_signoff.rst`_
   * - r09
     - 5dc2c7a
     - GDS, then the sign-off's slack, clocks and electrical checks
     - +0.191
     - 0
     - +0.060
     - 11 edges
     - \-
     - 1.277 cells, 5.160 core
     - `r09_timing_correlation.rst`_
   * - r10
     - 7ef5eaa
     - GDS with the overflow fixes (r10d)
     - +0.188 flow
     - 0
     - +0.062 flow
     - 0 edges
     - 0 router markers
     - 1.283 cells, 5.160 core
     - `r10_routing_overflow.rst`_
   * - r11
     - c5aaafe
     - testbench on the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r11_bench_time_and_reset_start.rst`_
   * - r12
     - c5aaafe
     - testbench and coverage on the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r12_review_of_changes.rst`_
   * - r13
     - 8402760
     - GDS with the clock ECO, then the whole sign-off (only record failed)
     - +0.366
     - 0
     - +0.055
     - 0 edges
     - 0
     - 1.288 cells, 5.160 core
     - `r13_clock_eco.rst`_
   * - r14
     - 984b78e, 313ebda
     - DRC with every rule, before and after fill
     - \-
     - \-
     - \-
     - \-
     - 96 (95 fill spacing, fixed; TM2.c)
     - \-
     - `r14_every_drc_rule.rst`_
   * - r15
     - 984b78e
     - make signoff from a clean checkout: SIGNOFF OPEN on TM2.c only
     - +0.366
     - 0
     - +0.055
     - 0 edges
     - 1 (TM2.c)
     - 1.288 cells, 5.160 core
     - `r15_closure_signoff.rst`_
   * - r16
     - 0785dcc
     - IR drop and current density at 1.25 times the workload (make power-reports)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r16_power_reports.rst`_
   * - r17
     - 8b50ded
     - release candidate: make signoff with every DRC rule, release bars, wire-capacitance margin
     - +0.366
     - 0
     - +0.055
     - 0 edges
     - 1 (TM2.c)
     - 1.288 cells, 5.160 core
     - `r17_release_candidate.rst`_
   * - r18
     - 3947da2
     - release 1.0: make signoff from a clean checkout, every DRC rule, views, power reports
     - +0.617
     - 0
     - +0.054
     - 0 edges
     - 1 (TM2.c)
     - 1.288 cells, 5.160 core
     - `r18_release.rst`_
   * - r19
     - 22117ff
     - power engines compared cell by cell on the r18 layout, grid reports at the larger figure
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r19_power_engines.rst`_
   * - r20
     - 57b008d
     - the pair behind the sign-off's register skew on the r18 layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r20_skew_figures.rst`_
   * - r21
     - bc76ec0
     - the fill's capacitance measured on the r18 layout, and the flow's extraction against the sign-off's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r21_fill_capacitance.rst`_
   * - r22
     - bd798c3
     - timing models of every mode on the r18 layout, read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r22_timing_views.rst`_
   * - r23
     - cea61e7
     - GDS with the slew limit and wire-length bound; sign-off timing and electrical of run 2
     - +0.661
     - 0
     - +0.086
     - 0 edges
     - \-
     - 1.328 cells, 5.160 core
     - `r23_slews_and_long_nets.rst`_
   * - r24
     - 09a637d
     - release 1.1 candidate: make signoff from a clean checkout, density variant, views, power reports; the extra rules and release bars did not finish before the machine was shut down
     - +0.673
     - 0
     - +0.087
     - 0 edges
     - 0 (TM2.c in the density variant)
     - 1.328 cells, 5.160 core
     - `r24_release.rst`_
   * - r25
     - d951121
     - r24's design rebuilt by make signoff from a clean checkout on a new machine
     - +0.673
     - 0
     - +0.087
     - 0 edges
     - 0
     - 1.328 cells, 5.160 core
     - `r25_release_rebuilt.rst`_
   * - r26
     - 913745a, ac6b790
     - GDS of seven layouts: wire-length bound, ECO setup margin, clock slew aim, SRAM advance; flow's timer
     - +0.614 (flow's timer)
     - 0
     - +0.083
     - 0 edges
     - \-
     - 1.304 cells, 5.160 core
     - `r26_wire_length_and_sram_advance.rst`_
   * - r27
     - ac6b790
     - release 1.1: make signoff from a clean checkout, extra rules, density variant, release bars, views, power reports, fill capacitance
     - +0.628
     - 0
     - +0.080
     - 0 edges
     - 0 (TM2.c in the density variant)
     - 1.304 cells, 5.160 core
     - `r27_release.rst`_
   * - r28
     - a6d1f50
     - r27's layout timed on the older extraction engine and on estimates by the project's wire table
     - +0.681
     - 0
     - +0.081
     - \-
     - \-
     - \-
     - `r28_wire_values.rst`_
   * - r29
     - 69c1355
     - hold margin by endpoint: correlation on r27, layout to the timing ECO, sign-off slack group
     - +0.618
     - 0
     - +0.070
     - 0 edges
     - not run
     - 1.301 cells, 5.160 core
     - `r29_hold_margin_by_endpoint.rst`_
   * - r30
     - 12560f0, 8a0f057, c609515
     - GDS of layouts sizing the clock, reset and scan-enable trees; flow's timer and clock check
     - +0.983 (flow's timer)
     - 0
     - +0.032 (flow's timer)
     - 0 edges
     - \-
     - 1.262 cells, 5.160 core
     - `r30_clock_network_sizing.rst`_
   * - r31
     - 8a0f057
     - release 1.2: make signoff from a clean checkout, extra rules, density variant, release bars, views, power reports, network report, wire margin, fill capacitance
     - +0.960
     - 0
     - +0.034
     - 0 edges
     - 0 (TM2.c in the density variant)
     - 1.262 cells, 5.160 core
     - `r31_release.rst`_
   * - r32
     - ecb26bc
     - GDS of three layouts with the output store held in a region for global placement; flow's timer, wire margin
     - +0.985
     - 0
     - +0.027
     - \-
     - \-
     - 1.254 cells, 5.160 core
     - `r32_output_path.rst`_
   * - r33
     - 4529eda
     - metal-only trial of a spare buffer on a routed build, incremental route, the sign-off's frozen check
     - +0.507 (flow's timer)
     - 0
     - +0.034 (flow's timer)
     - \-
     - 0 (router)
     - 1.281 cells, 5.160 core
     - `r33_metal_only_trial.rst`_
   * - r34
     - 9a543f1, 369bcb3
     - GDS of layouts with spare cells, clock pins on the tree and tied; early sign-off and its logic checks
     - +0.507 (flow's timer)
     - 0
     - +0.034 (flow's timer)
     - \-
     - \-
     - 1.281 cells, 5.160 core
     - `r34_spare_cells.rst`_
   * - r35
     - 9ed0e3a, bb6a30f
     - GDS of layouts with flow slew limits and with the timing ECO's wire-margin rounds; the release candidate
     - +0.816 (flow's timer)
     - 0
     - +0.033 (flow's timer)
     - \-
     - \-
     - 1.281 cells, 5.160 core
     - `r35_wire_margin.rst`_
   * - r36
     - 918be72
     - release 1.3: make signoff from a clean checkout, extra rules, density variant, release bars, views, power reports, network report, wire margin, fill capacitance, metal-only trial
     - +0.833
     - 0
     - +0.036
     - 0 edges
     - 0 (TM2.c in the density variant)
     - 1.281 cells, 5.160 core
     - `r36_release.rst`_
   * - r37
     - cfdf3c1 to 9bfc84d
     - release 1.4's change on a copy of r36's routed layout: base nets by query, frozen layers, clear spare outputs, repeaters; base record and its failing case
     - +0.833
     - 0
     - +0.036
     - \-
     - 0
     - 1.281 cells, 5.160 core
     - `r37_evict_eco.rst`_
   * - r38
     - e2e183e
     - releases 1.3 and 1.4: make signoff from a clean checkout for both, release bars, extra rules and density variant of release 1.4, views, power and network reports of release 1.4
     - +0.833
     - 0
     - +0.036
     - 0 edges
     - 0 (TM2.c in the density variants)
     - 1.281 cells, 5.160 core
     - `r38_release.rst`_
   * - r39
     - 6b7537c
     - reference for release 1.5: the folded RTL routed to GDS by the flow, the workload on its final netlist and its power in the router's engine (30.00 mW); not signed off, timing not read
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.279 cells
     - `r39_reference_build.rst`_
   * - r40
     - 6b7537c, 786f716, 05b67ee
     - power of the base by class in both engines (sign-off run of r39's layout: 37.289 mW) and the two RTL changes at placement in the router's engine (29.551, 26.442, 25.291 mW); testbench runs equal to the base's
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.279 cells (base)
     - `r40_power_measurement.rst`_
   * - r41
     - 95067f4
     - release 1.5: make signoff with --record from a clean checkout, release bars, extra rules and density variant, views, power, network, wire-margin, fill and gate reports; the views' read-back fails on one port's model
     - +0.966
     - 0
     - +0.032
     - \-
     - 0
     - 1.298 cells, 5.160 core
     - `r41_release.rst`_
   * - r42
     - 3b42318
     - release 1.5 again, with the timing ECO's wire-margin rounds and the views' read-back mended: make signoff with --record from a clean checkout, release bars, extra rules and density variant, views, power, network, wire-margin, fill and gate reports; every own check passes
     - +1.003
     - 0
     - +0.032
     - \-
     - 0
     - 1.298 cells, 5.160 core
     - `r42_release.rst`_
   * - r43
     - c05a6bf to e678657
     - release 1.6's RTL to GDS five times: the flow unchanged, two ways of giving tie loads their own tie cells before placement, and two ways of handling the shared tie nets at tree repair; the last kept
     - +0.880
     - 0
     - +0.049
     - \-
     - \-
     - 1.300 to 1.306 cells, 5.160 core
     - `r43_layout_trials.rst`_
   * - r44
     - a79f2e0
     - release 1.6, make signoff with --record from a clean checkout: SIGNOFF PASS, every own check but scan shift, which failed on the 34 registers without a reset
     - +0.940
     - 0
     - +0.033
     - \-
     - 0
     - 1.300 cells, 5.160 core
     - `r45_release.rst`_
   * - r45
     - 60acdf7
     - release 1.6 with the scan shift check mended: make signoff with --record from a clean checkout, release bars, views, power, network, wire-margin, fill and gate reports; extra rules and density variant on the same layout
     - +0.940
     - 0
     - +0.033
     - \-
     - 0
     - 1.300 cells, 5.160 core
     - `r45_release.rst`_

.. _r01_frag_blocks.rst: r01_frag_blocks.rst
.. _r02_read_ahead_store.rst: r02_read_ahead_store.rst
.. _r03_early_signoff_views.rst: r03_early_signoff_views.rst
.. _r04_placement.rst: r04_placement.rst
.. _r05_freeze_and_route.rst: r05_freeze_and_route.rst
.. _r06_first_signoff.rst: r06_first_signoff.rst
.. _r07_mutants.rst: r07_mutants.rst
.. _r08_clean_signoff.rst: r08_clean_signoff.rst
.. _r09_timing_correlation.rst: r09_timing_correlation.rst
.. _r10_routing_overflow.rst: r10_routing_overflow.rst
.. _r11_bench_time_and_reset_start.rst: r11_bench_time_and_reset_start.rst
.. _r12_review_of_changes.rst: r12_review_of_changes.rst
.. _r13_clock_eco.rst: r13_clock_eco.rst
.. _r14_every_drc_rule.rst: r14_every_drc_rule.rst
.. _r15_closure_signoff.rst: r15_closure_signoff.rst
.. _r16_power_reports.rst: r16_power_reports.rst
.. _r17_release_candidate.rst: r17_release_candidate.rst
.. _r18_release.rst: r18_release.rst
.. _r19_power_engines.rst: r19_power_engines.rst
.. _r20_skew_figures.rst: r20_skew_figures.rst
.. _r21_fill_capacitance.rst: r21_fill_capacitance.rst
.. _r22_timing_views.rst: r22_timing_views.rst
.. _r23_slews_and_long_nets.rst: r23_slews_and_long_nets.rst
.. _r24_release.rst: r24_release.rst
.. _r25_release_rebuilt.rst: r25_release_rebuilt.rst
.. _r26_wire_length_and_sram_advance.rst: r26_wire_length_and_sram_advance.rst
.. _r27_release.rst: r27_release.rst
.. _r28_wire_values.rst: r28_wire_values.rst
.. _r29_hold_margin_by_endpoint.rst: r29_hold_margin_by_endpoint.rst
.. _r30_clock_network_sizing.rst: r30_clock_network_sizing.rst
.. _r31_release.rst: r31_release.rst
.. _r32_output_path.rst: r32_output_path.rst
.. _r33_metal_only_trial.rst: r33_metal_only_trial.rst
.. _r34_spare_cells.rst: r34_spare_cells.rst
.. _r35_wire_margin.rst: r35_wire_margin.rst
.. _r36_release.rst: r36_release.rst
.. _r37_evict_eco.rst: r37_evict_eco.rst
.. _r38_release.rst: r38_release.rst
.. _r39_reference_build.rst: r39_reference_build.rst
.. _r40_power_measurement.rst: r40_power_measurement.rst
.. _r41_release.rst: r41_release.rst
.. _r42_release.rst: r42_release.rst
.. _r43_layout_trials.rst: r43_layout_trials.rst
.. _r45_release.rst: r45_release.rst

``evb_placed.png`` is the placed design of r04, drawn from its DEF by ``make pnr-picture``, and ``evb_routed.png`` the routed design of r45, release 1.6, drawn by ``make pnr-routed-picture`` on release 1.6's build. ``evict_change.png`` and ``evict_change_zoom.png`` show release 1.4's change over release 1.3 in r38, drawn by ``make evict-picture`` at e2e183e. ``r10_congestion_*.png`` are the first global route's usage before and after the overflow fixes, drawn by ``make pnr-congestion-picture``. The figures of r05 come from the flow's own reports, those of r06 and later from the sign-off with extracted parasitics where the stage column says so.

``signoff.csv`` holds the main figures of release 1.6 (``evb``, of r45) and of release 1.4 (``evb-evict``, of r38), written by the sign-off command's ``--record`` (``make signoff SIGNOFF_FLAGS=--record``); the sign-off's record check compares later runs with them.
