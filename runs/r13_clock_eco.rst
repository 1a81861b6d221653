Clock ECO on the routed database
================================

Register skew was 127 ps at the tree stage and 299 to 306 ps after routing, against the specification's 200 ps, and three attempts at the tree itself (a tighter tree limit, clock routes on upper layers, the router's tree repair) had missed it. Global routes speed up the far branches that the tree balanced on placement estimates, so the tree cannot see the routed arrivals it has to balance.

Method
------

``flow/clock_eco.tcl`` runs on the filled, routed database (stage 16_clock_eco, ahead of the timing ECO 17_eco). It extracts the routed wires as the sign-off does (r09), groups the register and SRAM clock pins under the leaf drivers that feed them, and measures each pin's arrival at the slow corner, midway between early and late, as the project's clock check does. Then, for three rounds:

- late leaves are sped up: the leaf driver or up to three levels above it is made one size larger, or the leaf one size smaller;
- early leaves are delayed: the leaf driver is made smaller, or a ``sg13g2_buf_1``, ``buf_2`` or ``dlygate4sd1_1`` goes in ahead of it, and of the trials that reach the floor the one with the least delay is kept;
- the SRAM branch's leaves are moved the same way toward the middle of their window, 0.9 ns ahead of the new register mean;
- every trial is held to a clock slew of 0.15 ns at registers and 0.20 ns at macros, and must not take setup or hold slack of the registers it moves below 0.30 ns and 0.05 ns (or lower it where it is already below);
- only new and resized cells are legalized, the changed nets' wires are destroyed, and the router routes them incrementally, with antenna repair, before the next round measures the routed result.

The aim is 170 ps, inside the 200 ps target, because routing moves the leaves again.

Result
------

Run r13: the whole flow at commit 8402760's flow (build folder ``pnr_r13``), then ``signoff run`` whole on its layout.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure (slow corner, extracted)
     - before (15_fill)
     - after (16_clock_eco)
     - final (17_eco)
   * - core_clk registers, earliest to latest, ns
     - 1.721 to 2.027
     - 1.795 to 1.965
     - 1.794 to 1.964
   * - register skew, ps
     - 306
     - 170
     - 169
   * - mean register arrival, ns
     - 1.854
     - 1.858
     - 1.858
   * - SRAM clock advance, ns
     - 0.892 to 0.967
     - 0.873 to 0.925
     - 0.874 to 0.925
   * - flow's setup slack at slow, ns
     - +0.188
     - +0.173
     - +0.171
   * - flow's hold slack at fast, ns
     - +0.062
     - +0.056
     - +0.079

The rounds reached 242, 179 and 170 ps. The stage changed 870 cells: 331 buffers went in ahead of leaves, and the rest were resized. Every round's routing ended with no marker and no antenna violation. The timing ECO after it added 98 cells for limits and hold, and left the clock as it was (169 ps in the project's clock check).

The sign-off on the final layout passed every check but ``record`` (its figures differ from those recorded at r08): setup +0.366 ns at slow, hold +0.055 ns at fast, clock-pin slew 99.9 ps at typical against 150, port-register skew 74 ps against 500. The sign-off's own ``clock_skew_ns`` figure reads 228 ps. It is not judged, and its method is not documented; the spread of the midway arrivals that the specification's target and the project's check use is 169 ps.

Limits
------

The latest registers hang on two leaves under one buffer whose input wire is long, and no size of the leaf or its parents makes them earlier, so the ceiling sits about 110 ps above the mean. Some gated leaves cannot be delayed further without taking scan-input hold below 0.05 ns. An earlier version of the stage, timed on nominal capacitance, stopped at 197 ps by the sign-off's extraction; a hold repair after each round added 2,800 to 3,900 cells and pushed utilization past 54%.
