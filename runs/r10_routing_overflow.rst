Global-routing overflow
=======================

The first global route of r05 left 32 gcell edges over their adjusted capacity: 21 on TopMetal1 over the pointer macros, 10 on Metal2 and one on Metal3 in the directory band. With the corner-scaled wire values of r09 the placement changed, and its first route left 12 (Metal2 9, Metal3 2, Metal5 1). Every edge still had free tracks, and detailed routing ended clean.

Cause
-----

The congestion report gives no layer, so the layer of each edge was read from the router's gcell grid, which the global-route stage now writes out (``12_global_route.gcells``) and ``make pnr-congestion-picture`` draws, one picture a layer.

- TopMetal1 over the pointer macros. Metal1 to Metal4 are blocked over the macros, so TopMetal1 is the only upright layer there, and about 105 nets cross each pointer macro on it, most of them the read data of banks 2 and 4 on its way to the bank ports' read registers. TopMetal1's width and spacing of 1.64 µm fit two wires in a 7.2 µm gcell. The 10% reserve rounded that down to one, so the layer lost 41.7% of its capacity, not 10%::

      TopMetal1          98081          7919            8.07%             0 /  1 / 21

- Metal2 under the TopMetal1 straps. Each Metal1 rail met a strap pair through a stack of 1 x 24 cuts, 10 µm wide, on every level up to Metal5. The stacks closed every upright Metal2 and Metal4 track under 20 of the pair's 24 µm, over the full height, at all 22 pairs. Every Metal2 edge of r05 lay in such a column. More router iterations did not remove them.
- Single horizontal and upright edges in the directory band, at the pointer macros' corners and in the channel between them, one track over a 40% reserve on Metal3 and a 50% reserve on Metal2.

Fix
---

- TopMetal1 keeps no reserve.
- A rail meets a strap through four cuts across (``add_pdn_connect -max_columns``), which leaves the upright tracks under the straps free. One rail carries well under 0.1 mA, and one cut of Via1 takes 0.4 mA.
- The reserves of Metal2 and Metal3 are 40% and 30%, as detailed routing takes about a minute and needs no more.

The fixes went in one at a time only because the runs between them also changed the netlist: r10a (the netlist of r09, first two fixes) left no overflow at the first route and one edge after the repairs' incremental routes. The RTL change of review finding V4 then changed synthesis, and r10b left three edges (Metal3 and Metal5) at the first route. Metal3 at 30% (r10c) moved them to four Metal2 edges at a macro corner, and Metal2 at 40% (r10d) removed them. A full global route after the repairs, tried in r10b, left four edges where the incremental route had left two, so it was taken out again.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r05
     - r09
     - r10d
   * - overflowing edges, first global route
     - 32
     - 12
     - 0
   * - overflowing edges after repair and antenna repair
     - 8
     - 11
     - 0
   * - Metal2 capacity after reserves
     - 444,304
     - 444,304
     - 618,686
   * - TopMetal1 capacity after reserves
     - 98,081
     - 98,081
     - 168,289
   * - detailed routing markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - detailed routing time, 8 threads
     - 18 s
     - 30 s
     - 70 s
   * - flow's setup slack at slow, hold at fast, ns
     - +0.343, +0.074
     - +0.155, +0.058
     - +0.188, +0.062

``r10_congestion_before_*.png`` (r09) and ``r10_congestion_after_*.png`` (r10d) show the first global route's usage on TopMetal1 and Metal2, reserves and blockages counted as used. Before, TopMetal1 reads a flat 50% (one of two tracks held back) and full over the macros, and Metal2 is full in a column under every strap pair. After, TopMetal1 is free but for the crossings, and the strap columns on Metal2 carry wires.

The grid change narrows the rails' connection to the straps. Its IR drop and current density are judged by the whole sign-off of the closure run and the project's current check, not by this run.
