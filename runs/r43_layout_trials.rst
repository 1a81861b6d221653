r43: Release 1.6 layout trials
==============================

Release 1.6 mends two reset faults of the AHB-Lite crossing in the RTL (commit c05a6bf): the core side's read-data register and the second pair of the core-ready synchronizer lose their reset. The synthesized netlist has the same 13,588 registers as release 1.5 and 1,886 µm² less cell area (38,581 cells against 38,887), but a new layout moves every later figure. Each trial below ran the flow from synthesis to GDS with 8 threads (``make pnr-route``), about 10 minutes, and was judged on the flow's final report and ``make wire-margin``. Release 1.5's commit 3b42318, rebuilt the same way beside them, gave r42's layout again: 1,298,466 µm² of cells and the same instance count.

The targets at risk were the routed utilization bound of 54% (52% plus 2 points, about 1,300,000 µm² of cells) and the wire margin, setup at slow losing at most 0.15 ns for 10% more wire capacitance. Release 1.5 met them with 1,532 µm² and 32 ps to spare.

Cause
-----

The RTL of the first trial gave a layout 3,495 µm² larger than release 1.5's. Its placement started 0.245 ns short on reset pins, repair inserted 2,316 timing buffers where release 1.5's took 1,079, and after the reset trees 608 endpoints missed against 11. Most of that is the ordinary spread between two layouts of nearly the same netlist. One part was new: synthesis ties the reset pins of the 34 registers without a reset to the tie cell that also ties constant pins elsewhere on the die. The control block sits at the west end, so that constant net ran about 2 mm. Placement and repair strung 36 inverters and buffers along it (379 µm², against 8 cells and 93 µm² on release 1.5's tie nets), and the reset-tree step then took two of its branches (17 and 15 loads) for reset nets and built trees on them:

.. code-block:: text

   net12267 ( rebuffer12267 Y ) ( rebuffer488 A ) ( u_control.hs_rdata\[21\]$_DFF_P_ RESET_B ) ...
   reset net net12267: 17 loads, 1 levels
   reset net net571: 15 loads, 1 levels

The wire-margin rounds of the first trial did not converge. Each round lifted the plain worst slack as much as the raised one, and the loss stayed at 0.29 ns; the output store's beat select into ``u_output.out_data[52]`` runs through ``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells of 0.4 to 0.5 ns each on long nets.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 18 28

   * - layout
     - cells, µm²
     - utilization
     - setup at slow, with wires at 1.10
     - result
   * - release 1.5 rebuilt (3b42318)
     - 1,298,466
     - 53.970%
     - +1.040, +0.922 (0.118)
     - r42's layout again
   * - 1: flow unchanged (c05a6bf)
     - 1,301,961
     - 54.038%
     - +1.078, +0.848 (0.230)
     - both targets missed
   * - 2: a tie cell beside every tie load, before placement
     - 1,306,143
     - 54.119%
     - +0.165 after the ECO
     - not kept
   * - 3: a tie cell beside each tied reset pin, before placement
     - 1,305,735
     - 54.111%
     - +0.121 after the ECO
     - not kept
   * - 4: tree repair leaves tie-derived nets alone
     - 1,300,230
     - 54.005%
     - +1.023, +0.845 (0.178)
     - both targets missed, by 232 µm² and 28 ps
   * - 5: tree repair takes tie nets apart (e678657)
     - 1,299,952
     - 53.999%
     - +0.981, +0.859 (0.122)
     - both targets met, kept

Trial 2 gave each of the 1,370 tie loads that the placement stage found its own tie cell (1,330 high and 40 low), which the placer put beside each load. At global routing the wirelength grew 2%, and before the timing ECO setup at slow missed by 0.984 ns on ``u_output.context_err[1]``, through an ``sg13g2_inv_1`` and an ``sg13g2_buf_1`` driving 0.19 pF at 1 ns slew. Trial 3 did the same for the 34 tied reset pins alone, and its timing ECO's first reroute left a path to ``u_output.ahead[5]`` 0.58 ns short, which the later rounds could not recover. Both change the placement itself and were dropped.

Trial 4 kept the placement of trial 1 and only stopped the reset-tree step from building trees on nets that a tie cell drives through inverters. Trial 5, kept as commit e678657, goes further in the same step: the buffers and inverters on the nets of the shared tie cells are taken out and each spatial cluster of at most eight loads gets a tie cell of its own, so 36 cells make way for 11 tie cells:

.. code-block:: text

   tie nets: 36 buffers and inverters taken out, 11 tie cells
   17_eco: 57078 instances and 170145 fill cells, cells 1299952 um2, macros 1486157 um2, utilization 54.0%
   wire margin 3: setup 0.981 ns, 0.859 ns with wires at 1.10
   margin 1.00 func  setup slow   0.981  hold slow   0.134  hold fast   0.049
   margin 1.10 func  setup slow   0.859  hold slow   0.188  hold fast   0.054

Trials 1 to 5 are the same up to the clock tree. The saving of the step itself, about 320 µm², is smaller than the spread between trials, so the margins it leaves (46 µm² of cells under the bound, 28 ps in the wire margin) are not a property of the step. A later change that adds any area has no room.
